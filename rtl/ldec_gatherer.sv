module ldec_gatherer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   group_id,
  input  logic [15:0]  block_timeout,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic         in_last,
  input  logic [17:0]  in_desc,
  output logic         in_ready,
  output logic         row_valid,
  output logic [255:0] row_data,
  output logic [4:0]   row_index,
  output logic         row_close,
  input  logic         row_grant
);

  localparam logic [1:0] PHASE_START   = 2'd0;
  localparam logic [1:0] PHASE_DATA    = 2'd1;
  localparam logic [1:0] PHASE_TRAILER = 2'd2;

  logic [1:0]   phase;
  logic         block_open;
  logic [6:0]   word_index;
  logic [15:0]  sequence_number;
  logic [15:0]  idle_cycles;
  logic         expired;
  logic         split;
  logic         first_part;
  logic [5:0]   part_words;
  logic [8:0]   remaining;
  logic [4:0]   link;
  logic         flag_first;
  logic         flag_last;
  logic         flag_truncated;
  logic         flag_crc_error;
  logic         flag_code_error;
  logic         flag_lost;
  logic [191:0] assembly;

  // descriptor fields
  logic [2:0] desc_link;
  logic [8:0] desc_byte_count;

  assign desc_link       = in_desc[2:0];
  assign desc_byte_count = in_desc[11:3];

  // word slot
  logic [1:0] position;
  logic       last_slot;
  logic       split_slot;
  logic       row_free;
  logic       slot_free;

  // a row refills only after its grant has cleared row_valid: the grant then reaches flops only,
  // and the row holds for one more cycle while the packer's write stage takes it
  assign position   = word_index[1:0];
  assign last_slot  = word_index == 7'd127;
  assign split_slot = word_index == 7'd126;
  assign row_free   = !row_valid;
  assign slot_free  = position != 2'd3 || row_free;

  // action of this cycle
  logic write_header;
  logic write_data;
  logic write_trailer;
  logic write_pad;
  logic take_empty;
  logic flush;

  always_comb begin
    write_header  = 1'b0;
    write_data    = 1'b0;
    write_trailer = 1'b0;
    write_pad     = 1'b0;
    take_empty    = 1'b0;
    flush         = 1'b0;
    case (phase)
      PHASE_START: begin
        if (block_open && expired)
          flush = row_free;
        else if (in_valid) begin
          if (!block_open)
            write_header = 1'b1;
          else if (last_slot)
            write_pad = row_free;
          else if (desc_byte_count == 9'd0)
            take_empty = 1'b1;
          else
            write_data = slot_free;
        end
      end
      PHASE_DATA: begin
        if (in_valid) begin
          if (!block_open)
            write_header = 1'b1;
          else
            write_data = slot_free;
        end
      end
      default: begin
        write_trailer = slot_free;
      end
    endcase
  end

  logic word_write;
  logic take_desc;
  logic emit;
  logic close;

  assign word_write = write_header || write_data || write_trailer || write_pad;
  assign take_desc  = phase == PHASE_START && (write_data || take_empty);
  assign emit       = (word_write && position == 2'd3) || flush;
  assign close      = (word_write && last_slot) || flush;
  assign in_ready   = write_data || take_empty;

  // header and trailer words
  logic        final_part;
  logic [8:0]  trailer_byte_count;
  logic [63:0] header_word;
  logic [63:0] trailer_word;
  logic [63:0] word_value;

  assign final_part         = !split;
  assign trailer_byte_count = split ? {part_words, 3'b000} : remaining;

  assign header_word = {8'hB1, 6'd0, group_id, sequence_number, 32'd0};

  assign trailer_word = {1'b1, 10'd0, link, 7'd0, trailer_byte_count, 1'b0,
                         split,
                         flag_lost && first_part,
                         flag_code_error && final_part,
                         flag_crc_error && final_part,
                         flag_truncated && final_part,
                         flag_last && final_part,
                         flag_first && first_part,
                         24'd0};

  always_comb begin
    if (write_header)
      word_value = header_word;
    else if (write_trailer)
      word_value = trailer_word;
    else if (write_data)
      word_value = in_data;
    else
      word_value = 64'd0;
  end

  // subchunk state
  logic [1:0] phase_next;
  logic       split_next;

  always_comb begin
    phase_next = phase;
    split_next = split;
    if (take_empty) begin
      phase_next = PHASE_TRAILER;
      split_next = 1'b0;
    end else if (write_data) begin
      if (in_last) begin
        phase_next = PHASE_TRAILER;
        split_next = 1'b0;
      end else if (split_slot) begin
        phase_next = PHASE_TRAILER;
        split_next = 1'b1;
      end else begin
        phase_next = PHASE_DATA;
      end
    end else if (write_trailer) begin
      phase_next = split ? PHASE_DATA : PHASE_START;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_START;
      split      <= 1'b0;
      first_part <= 1'b0;
      part_words <= '0;
    end else begin
      phase <= phase_next;
      split <= split_next;
      if (take_desc)
        first_part <= 1'b1;
      else if (write_trailer && split)
        first_part <= 1'b0;
      if (take_empty)
        part_words <= '0;
      else if (take_desc)
        part_words <= 6'd1;
      else if (write_data)
        part_words <= part_words + 6'd1;
      else if (write_trailer && split)
        part_words <= '0;
    end
  end

  // descriptor
  logic desc_clk;
  logic remaining_clk;
  logic remaining_load;

  assign remaining_load = take_desc || (write_trailer && split);

  ldec_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (take_desc),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  ldec_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (remaining_load),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      link            <= '0;
      flag_first      <= 1'b0;
      flag_last       <= 1'b0;
      flag_truncated  <= 1'b0;
      flag_crc_error  <= 1'b0;
      flag_code_error <= 1'b0;
      flag_lost       <= 1'b0;
    end else begin
      link            <= {group_id, 2'b00} + {1'b0, group_id, 1'b0} + {2'b00, desc_link};
      flag_first      <= in_desc[12];
      flag_last       <= in_desc[13];
      flag_truncated  <= in_desc[14];
      flag_crc_error  <= in_desc[15];
      flag_code_error <= in_desc[16];
      flag_lost       <= in_desc[17];
    end
  end

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n)
      remaining <= '0;
    else if (take_desc)
      remaining <= desc_byte_count;
    else
      remaining <= remaining - {part_words, 3'b000};
  end

  // block position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      word_index <= '0;
    end else if (close) begin
      block_open <= 1'b0;
      word_index <= '0;
    end else if (word_write) begin
      block_open <= 1'b1;
      word_index <= word_index + 7'd1;
    end
  end

  // sequence number
  logic sequence_clk;

  ldec_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (write_header),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n)
      sequence_number <= '0;
    else
      sequence_number <= sequence_number + 16'd1;
  end

  // block timeout
  logic        idle_clk;
  logic        idle_load;
  logic [16:0] idle_plus_one;

  assign idle_load     = block_open || word_write;
  assign idle_plus_one = {1'b0, idle_cycles} + 17'd1;

  ldec_clock_gate u_idle_gate (
    .clk       (clk),
    .enable    (idle_load),
    .scan_en   (scan_en),
    .gated_clk (idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n)
      idle_cycles <= '0;
    else if (word_write)
      idle_cycles <= '0;
    else if (!idle_plus_one[16])
      idle_cycles <= idle_plus_one[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      expired <= 1'b0;
    else
      expired <= block_open && !word_write && !flush && block_timeout != 16'd0
                 && idle_plus_one >= {1'b0, block_timeout};
  end

  // row assembly
  genvar k;
  generate
    for (k = 0; k < 3; k++) begin : g_word
      logic        word_clk;
      logic [63:0] stored;

      ldec_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_write && position == k),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
          stored <= '0;
        else
          stored <= word_value;
      end

      assign assembly[64*k +: 64] = stored;
    end
  endgenerate

  // completed row
  logic [255:0] row_next;
  logic         row_clk;

  assign row_next[63:0]    = position > 2'd0 ? assembly[63:0] : 64'd0;
  assign row_next[127:64]  = position > 2'd1 ? assembly[127:64] : 64'd0;
  assign row_next[191:128] = position > 2'd2 ? assembly[191:128] : 64'd0;
  assign row_next[255:192] = position == 2'd3 ? word_value : 64'd0;

  ldec_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_data  <= '0;
      row_index <= '0;
      row_close <= 1'b0;
    end else begin
      row_data  <= row_next;
      row_index <= word_index[6:2];
      row_close <= close;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else if (emit)
      row_valid <= 1'b1;
    else if (row_grant)
      row_valid <= 1'b0;
  end

endmodule
