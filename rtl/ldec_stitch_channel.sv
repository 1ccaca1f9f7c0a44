module ldec_stitch_channel #(
  parameter logic [2:0] LINK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic [11:0] fifo_entry,
  output logic        fifo_pop,

  input  logic [15:0] chunk_timeout,

  output logic        reserve_request,
  input  logic        reserve_granted,
  output logic        lost,

  input  logic        entry_free,
  output logic        write_request,
  input  logic        grant,
  input  logic        free_empty,
  input  logic [5:0]  free_head,

  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic        allocate,
  output logic        link_valid,
  output logic [5:0]  link_page,
  output logic        commit,
  output logic        commit_final,
  output logic [5:0]  commit_first_page,
  output logic [17:0] commit_desc,
  output logic        truncate
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;

  logic [1:0]  state;
  logic [1:0]  active_state;
  logic [1:0]  state_next;

  logic [55:0] pack_data;
  logic [2:0]  pack_count;
  logic        pack_first;
  logic        pack_lost;
  logic [55:0] pack_masked;

  logic        hold_valid;
  logic [63:0] hold_data;
  logic [3:0]  hold_bytes;
  logic        hold_close;
  logic        hold_flush;
  logic        hold_first;
  logic        hold_lost;
  logic [2:0]  hold_flags;
  logic        hold_clk;

  logic [15:0] timer;
  logic        timer_expired;
  logic        lost_pending;

  logic [5:0]  sub_page;
  logic [5:0]  sub_first_page;
  logic [2:0]  sub_word;
  logic [2:0]  sub_pages;
  logic [8:0]  sub_bytes;
  logic        sub_first;
  logic        sub_lost;
  logic        sub_page_clk;

  logic        entry_lost;
  logic        entry_close;
  logic [7:0]  entry_data;

  logic        has_word;
  logic        need_page;
  logic        full;
  logic        nonfinal;
  logic        cut;
  logic        loadable;
  logic        mergeable;

  logic        take_byte;
  logic        load_full;
  logic        load_close_pack;
  logic        load_close_empty;
  logic        merge_close;
  logic        start_chunk;
  logic        start_lost;
  logic        bare_close;
  logic        bare_close_lost;
  logic        discard_pop;
  logic        flush_pack;
  logic        flush_empty;
  logic        merge_flush;
  logic        hold_load;
  logic        pack_to_hold;
  logic        flush_any;

  logic [8:0]  byte_count;
  logic        desc_first;

  assign entry_lost = fifo_entry[10];
  assign entry_close = fifo_entry[9];
  assign entry_data = fifo_entry[7:0];

  // granted write, allocation and commit
  assign has_word = hold_bytes != 4'd0;
  assign need_page = has_word && (sub_word == 3'd0);
  assign truncate = need_page && free_empty;
  assign allocate = need_page && !free_empty;
  assign write_valid = has_word && !truncate;
  assign full = has_word && (sub_word == 3'd7) && (sub_pages == 3'd4);
  assign commit_final = hold_close || truncate;
  assign commit = commit_final || hold_flush || full;
  assign nonfinal = !hold_close && (hold_flush || full);

  // a non-final commit needs an entry that no open chunk has reserved
  assign write_request = hold_valid && (!nonfinal || entry_free);

  assign write_address = {need_page ? free_head : sub_page, sub_word};
  assign write_data = hold_data;
  assign link_valid = allocate && (sub_pages != 3'd0);
  assign link_page = sub_page;

  // descriptor
  assign byte_count = sub_bytes + (write_valid ? {5'd0, hold_bytes} : 9'd0);
  assign desc_first = sub_first || hold_first;
  assign commit_first_page = (sub_pages == 3'd0) ? free_head : sub_first_page;
  assign commit_desc[2:0] = LINK;
  assign commit_desc[11:3] = byte_count;
  assign commit_desc[12] = desc_first;
  assign commit_desc[13] = commit_final;
  assign commit_desc[14] = truncate || (hold_close && hold_flags[2]);
  assign commit_desc[15] = hold_close && hold_flags[0];
  assign commit_desc[16] = hold_close && hold_flags[1];
  assign commit_desc[17] = hold_first ? hold_lost : (sub_first && sub_lost);

  // packer decisions
  // a word cut for lack of a page ends its chunk here, so this cycle's entry is already discarded
  assign cut = grant && truncate && !hold_close;
  assign active_state = cut ? STATE_DISCARD : state;
  assign loadable = !hold_valid || grant;
  assign mergeable = hold_valid && !grant && !hold_close;
  assign timer_expired = (chunk_timeout != 16'd0) && (timer >= chunk_timeout);

  assign reserve_request = (state == STATE_IDLE) && fifo_valid && (!entry_close || !hold_valid);

  always_comb begin
    take_byte = 1'b0;
    load_full = 1'b0;
    load_close_pack = 1'b0;
    load_close_empty = 1'b0;
    merge_close = 1'b0;
    start_chunk = 1'b0;
    start_lost = 1'b0;
    bare_close = 1'b0;
    bare_close_lost = 1'b0;
    discard_pop = 1'b0;
    flush_pack = 1'b0;
    flush_empty = 1'b0;
    merge_flush = 1'b0;

    case (active_state)
      STATE_OPEN: begin
        if (fifo_valid && !entry_close) begin
          if (pack_count != 3'd7)
            take_byte = 1'b1;
          else if (loadable)
            load_full = 1'b1;
        end else if (fifo_valid && entry_close) begin
          if (pack_count != 3'd0)
            load_close_pack = loadable;
          else if (mergeable)
            merge_close = 1'b1;
          else
            load_close_empty = loadable;
        end

        if (timer_expired && !(take_byte || load_full || load_close_pack || merge_close || load_close_empty)) begin
          if (pack_count != 3'd0)
            flush_pack = loadable;
          else if (mergeable)
            merge_flush = 1'b1;
          else
            flush_empty = !hold_valid && (sub_pages != 3'd0);
        end
      end

      STATE_IDLE: begin
        if (reserve_request) begin
          start_chunk = !entry_close && reserve_granted;
          start_lost = !entry_close && !reserve_granted;
          bare_close = entry_close && reserve_granted;
          bare_close_lost = entry_close && !reserve_granted;
        end
      end

      default: begin
        discard_pop = fifo_valid;
      end
    endcase
  end

  assign fifo_pop = take_byte || load_full || load_close_pack || load_close_empty || merge_close
                 || start_chunk || start_lost || bare_close || bare_close_lost || discard_pop;
  assign pack_to_hold = load_full || load_close_pack || flush_pack;
  assign hold_load = pack_to_hold || load_close_empty || bare_close || flush_empty;
  assign flush_any = flush_pack || flush_empty || merge_flush;
  assign lost = start_lost || bare_close_lost;

  always_comb begin
    state_next = active_state;
    if (start_chunk)
      state_next = STATE_OPEN;
    else if (start_lost)
      state_next = STATE_DISCARD;
    else if (load_close_pack || load_close_empty || merge_close)
      state_next = STATE_IDLE;
    else if (discard_pop && entry_close)
      state_next = STATE_IDLE;
  end

  // packed bytes below pack_count, the rest zero
  always_comb begin
    for (int lane = 0; lane < 7; lane++)
      pack_masked[8 * lane +: 8] = (3'(lane) < pack_count) ? pack_data[8 * lane +: 8] : 8'd0;
  end

  // channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pack_count <= '0;
      pack_first <= 1'b0;
      pack_lost <= 1'b0;
      lost_pending <= 1'b0;
      timer <= '0;
    end else begin
      state <= state_next;

      if (cut || pack_to_hold)
        pack_count <= '0;
      else if (start_chunk)
        pack_count <= 3'd1;
      else if (take_byte)
        pack_count <= pack_count + 3'd1;

      if (start_chunk) begin
        pack_first <= 1'b1;
        pack_lost <= lost_pending || entry_lost;
      end else if (cut || pack_to_hold) begin
        pack_first <= 1'b0;
        pack_lost <= 1'b0;
      end

      if (start_lost || bare_close_lost)
        lost_pending <= 1'b1;
      else if (start_chunk || bare_close)
        lost_pending <= 1'b0;

      if ((state_next != STATE_OPEN) || fifo_pop || flush_any)
        timer <= '0;
      else if (timer != 16'hffff)
        timer <= timer + 16'd1;
    end
  end

  // pack lanes
  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic       lane_load;
    logic       lane_clk;
    logic [7:0] stored;

    assign lane_load = (take_byte && (pack_count == 3'(lane))) || (start_chunk && (lane == 0));

    ldec_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= entry_data;
    end

    assign pack_data[8 * lane +: 8] = stored;
  end

  // hold register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_close <= 1'b0;
      hold_flush <= 1'b0;
      hold_flags <= '0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
      hold_close <= load_close_pack || load_close_empty || bare_close;
      hold_flush <= flush_pack || flush_empty;
      hold_flags <= entry_data[2:0];
    end else begin
      if (grant)
        hold_valid <= 1'b0;
      if (merge_close) begin
        hold_close <= 1'b1;
        hold_flags <= entry_data[2:0];
      end
      if (merge_flush)
        hold_flush <= 1'b1;
    end
  end

  ldec_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_bytes <= '0;
      hold_first <= 1'b0;
      hold_lost <= 1'b0;
    end else begin
      hold_data <= {load_full ? entry_data : 8'd0, pack_masked};
      hold_bytes <= load_full ? 4'd8 : (pack_to_hold ? {1'b0, pack_count} : 4'd0);
      hold_first <= pack_to_hold ? pack_first : bare_close;
      hold_lost <= pack_to_hold ? pack_lost : (bare_close && (lost_pending || entry_lost));
    end
  end

  // open subchunk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_word <= '0;
      sub_pages <= '0;
      sub_bytes <= '0;
      sub_first <= 1'b0;
      sub_lost <= 1'b0;
    end else if (grant) begin
      if (commit) begin
        sub_word <= '0;
        sub_pages <= '0;
        sub_bytes <= '0;
        sub_first <= 1'b0;
        sub_lost <= 1'b0;
      end else begin
        if (allocate)
          sub_pages <= sub_pages + 3'd1;
        if (write_valid) begin
          sub_word <= sub_word + 3'd1;
          sub_bytes <= byte_count;
        end
        if (hold_first) begin
          sub_first <= 1'b1;
          sub_lost <= hold_lost;
        end
      end
    end
  end

  ldec_clock_gate u_sub_page_gate (
    .clk       (clk),
    .enable    (grant && allocate),
    .scan_en   (scan_en),
    .gated_clk (sub_page_clk)
  );

  always_ff @(posedge sub_page_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_page <= '0;
      sub_first_page <= '0;
    end else begin
      sub_page <= free_head;
      if (sub_pages == 3'd0)
        sub_first_page <= free_head;
    end
  end

endmodule
