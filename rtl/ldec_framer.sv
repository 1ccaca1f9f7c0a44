module ldec_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  decoded_byte,
  input  logic        decoded_data,
  input  logic        decoded_start,
  input  logic        decoded_end,
  input  logic        decoded_busy_on,
  input  logic        decoded_busy_off,
  input  logic        decoded_bad_control,
  input  logic        decoded_code_error,
  input  logic        decoded_disparity_error,
  input  logic        decoded_lock_lost,
  input  logic        fifo_two_free,
  input  logic        fifo_three_free,
  output logic        fifo_write,
  output logic [11:0] fifo_write_entry,
  output logic        source_busy,
  output logic        code_error,
  output logic        disparity_error,
  output logic        crc_error,
  output logic        truncated,
  output logic        lost,
  output logic        lock_loss,
  output logic        chunk_good
);

  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  logic        in_chunk;
  logic        discarding;
  logic        first_pending;
  logic        lost_pending;
  logic [31:0] crc;
  logic [31:0] crc_updated;
  logic        crc_clk;
  logic        idle;
  logic        cut;
  logic        close_cut;
  logic        close_end;
  logic        close_full;
  logic        store;
  logic        start_room;
  logic        start;
  logic        start_lost;
  logic        crc_good;

  // chunk decisions
  assign idle = !in_chunk && !discarding;
  assign cut = decoded_code_error || decoded_disparity_error || decoded_bad_control || decoded_lock_lost;
  assign close_cut = in_chunk && (cut || decoded_start);
  assign close_end = in_chunk && decoded_end;
  assign store = in_chunk && decoded_data && fifo_two_free;
  assign close_full = in_chunk && decoded_data && !fifo_two_free;

  // a start inside a chunk needs a third entry, because its close is written in the same cycle
  assign start_room = in_chunk ? fifo_three_free : fifo_two_free;
  assign start = decoded_start && start_room;
  assign start_lost = decoded_start && !start_room;

  // no chunk of fewer than four bytes leaves the residue, so the length needs no check
  assign crc_good = crc == CRC_RESIDUE;

  // fifo entry {0, lost, close, first, data}
  assign fifo_write = store || close_cut || close_end || close_full;

  always_comb begin
    if (store)
      fifo_write_entry = {1'b0, lost_pending, 1'b0, first_pending, decoded_byte};
    else
      fifo_write_entry = {1'b0, lost_pending && first_pending, 1'b1, 1'b0, 5'd0, close_full, close_cut, close_end && !crc_good};
  end

  // chunk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_chunk <= 1'b0;
      discarding <= 1'b0;
    end else if (decoded_start) begin
      in_chunk <= start;
      discarding <= start_lost;
    end else if (cut || close_full) begin
      in_chunk <= 1'b0;
      discarding <= in_chunk || discarding;
    end else if (decoded_end) begin
      in_chunk <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      lost_pending <= 1'b0;
      source_busy <= 1'b0;
    end else begin
      if (start)
        first_pending <= 1'b1;
      else if (store)
        first_pending <= 1'b0;

      // a lost start leaves the framer discarding, so the next stored entry opens a chunk;
      // the close of a chunk without bytes carries the flag instead
      if (start_lost)
        lost_pending <= 1'b1;
      else if (store || (fifo_write && first_pending))
        lost_pending <= 1'b0;

      if (decoded_busy_on)
        source_busy <= 1'b1;
      else if (decoded_busy_off)
        source_busy <= 1'b0;
    end
  end

  // crc over the stored bytes, so the last byte is in the register when K28.6 arrives
  ldec_crc32 u_crc (
    .crc      (crc),
    .data     (decoded_byte),
    .crc_next (crc_updated)
  );

  ldec_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (start || store),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n)
      crc <= CRC_INITIAL;
    else if (start)
      crc <= CRC_INITIAL;
    else
      crc <= crc_updated;
  end

  // counter events
  assign code_error = decoded_code_error || decoded_bad_control || (decoded_start && in_chunk) || (idle && (decoded_data || decoded_end));
  assign disparity_error = decoded_disparity_error;
  assign crc_error = close_end && !crc_good;
  assign chunk_good = close_end && crc_good;
  assign truncated = close_full;
  assign lost = start_lost;
  assign lock_loss = decoded_lock_lost;

endmodule
