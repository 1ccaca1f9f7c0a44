module ldec_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        queue_valid,
  input  logic [5:0]  queue_first_page,
  input  logic [23:0] queue_desc,
  output logic        queue_pop,

  output logic [5:0]  lookup_page,
  input  logic [5:0]  lookup_next,

  output logic        release_valid,
  output logic [5:0]  release_page,

  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  output logic [23:0] out_desc,
  input  logic        out_ready
);

  // entries are reserved at issue and filled four cycles later, and four of them
  // keep one word a cycle moving through the read latency
  localparam int BUFFER_DEPTH = 4;
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);

  logic        active;
  logic        empty_chunk;
  logic        first_beat;
  logic [5:0]  page;
  logic [2:0]  word;
  logic [5:0]  words_left;
  logic [23:0] desc;

  logic [INDEX_BITS:0] reserve_pointer;
  logic [INDEX_BITS:0] fill_pointer;
  logic [INDEX_BITS:0] head_pointer;
  logic [INDEX_BITS:0] occupancy;
  logic        buffer_pop;
  logic        room;
  logic        issue;
  logic        last_beat;
  logic [8:0]  queue_bytes;
  logic [5:0]  queue_words;

  logic        stage1_valid;
  logic        stage1_empty;
  logic        stage1_page_end;
  logic        stage2_valid;
  logic        stage2_empty;
  logic        stage3_valid;
  logic        stage3_empty;
  logic [63:0] capture;
  logic        capture_clk;
  logic        address_clk;
  logic        desc_clk;

  logic [63:0] entry_data [BUFFER_DEPTH];
  logic [23:0] entry_desc [BUFFER_DEPTH];
  logic        entry_last [BUFFER_DEPTH];

  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic [23:0] skid_desc;
  logic        skid_clk;
  logic        next_valid;
  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic [63:0] head_data;
  logic [23:0] head_desc;
  logic        head_last;

  // buffer accounting
  assign occupancy = reserve_pointer - head_pointer;
  assign buffer_pop = (head_pointer != fill_pointer) && !skid_valid;
  assign room = (occupancy != (INDEX_BITS + 1)'(BUFFER_DEPTH)) || buffer_pop;

  // issue
  assign issue = active && room;
  assign last_beat = empty_chunk || (words_left == 6'd1);
  assign queue_pop = queue_valid && (!active || (issue && last_beat));
  assign queue_bytes = queue_desc[11:3];
  assign queue_words = 6'((queue_bytes + 9'd7) >> 3);
  assign lookup_page = page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      empty_chunk <= 1'b0;
      first_beat <= 1'b0;
      page <= '0;
      word <= '0;
      words_left <= '0;
    end else if (queue_pop) begin
      active <= 1'b1;
      empty_chunk <= (queue_bytes == 9'd0);
      first_beat <= 1'b1;
      page <= queue_first_page;
      word <= '0;
      words_left <= queue_words;
    end else if (issue) begin
      first_beat <= 1'b0;
      word <= word + 3'd1;
      words_left <= words_left - 6'd1;
      if (word == 3'd7)
        page <= lookup_next;
      if (last_beat)
        active <= 1'b0;
    end
  end

  ldec_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n)
      desc <= '0;
    else
      desc <= queue_desc;
  end

  // port-B address register
  ldec_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      read_address <= '0;
    else
      read_address <= {page, word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_empty <= 1'b0;
      stage1_page_end <= 1'b0;
    end else begin
      read_enable <= issue && !empty_chunk;
      stage1_valid <= issue;
      stage1_empty <= empty_chunk;
      stage1_page_end <= issue && !empty_chunk && ((word == 3'd7) || last_beat);
    end
  end

  // the release is taken from the address register on the edge that clocks the
  // page's last read into the SRAM, to keep a reallocated page from being written
  // on the edge of that read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_page <= '0;
      stage2_valid <= 1'b0;
      stage2_empty <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_empty <= 1'b0;
    end else begin
      release_valid <= stage1_page_end;
      release_page <= read_address[8:3];
      stage2_valid <= stage1_valid;
      stage2_empty <= stage1_empty;
      stage3_valid <= stage2_valid;
      stage3_empty <= stage2_empty;
    end
  end

  // read capture at the SRAM pins
  ldec_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (stage2_valid && !stage2_empty),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      capture <= '0;
    else
      capture <= read_data;
  end

  // output buffer pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      fill_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (issue)
        reserve_pointer <= reserve_pointer + 1'b1;
      if (stage3_valid)
        fill_pointer <= fill_pointer + 1'b1;
      if (buffer_pop)
        head_pointer <= head_pointer + 1'b1;
    end
  end

  // output buffer entries
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic        data_clk;
    logic        tag_clk;
    logic [63:0] data;
    logic [23:0] desc_tag;
    logic        last;

    ldec_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (stage3_valid && (fill_pointer[INDEX_BITS - 1:0] == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        data <= '0;
      else
        data <= stage3_empty ? 64'd0 : capture;
    end

    ldec_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (issue && (reserve_pointer[INDEX_BITS - 1:0] == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_tag <= '0;
        last <= 1'b0;
      end else begin
        desc_tag <= first_beat ? desc : 24'd0;
        last <= last_beat;
      end
    end

    assign entry_data[i] = data;
    assign entry_desc[i] = desc_tag;
    assign entry_last[i] = last;
  end

  assign head_data = entry_data[head_pointer[INDEX_BITS - 1:0]];
  assign head_desc = entry_desc[head_pointer[INDEX_BITS - 1:0]];
  assign head_last = entry_last[head_pointer[INDEX_BITS - 1:0]];

  // skid and output registers
  // out_ready stays the last select of each next-state term to keep it one gate
  // from any flop
  assign next_valid = skid_valid || buffer_pop;
  assign output_load = out_ready ? next_valid : (!out_valid && next_valid);
  assign skid_load = !out_ready && out_valid && buffer_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? next_valid : (out_valid || next_valid);
      skid_valid <= !out_ready && out_valid && next_valid;
    end
  end

  ldec_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_desc <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= head_data;
      skid_desc <= head_desc;
      skid_last <= head_last;
    end
  end

  ldec_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_desc <= '0;
      out_last <= 1'b0;
    end else if (skid_valid) begin
      out_data <= skid_data;
      out_desc <= skid_desc;
      out_last <= skid_last;
    end else begin
      out_data <= head_data;
      out_desc <= head_desc;
      out_last <= head_last;
    end
  end

endmodule
