module ldec_link #(
  parameter int BYTE_FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  link_symbol,
  input  logic        link_valid,
  input  logic        enable,
  output logic        fifo_valid,
  output logic [11:0] fifo_entry,
  input  logic        fifo_pop,
  output logic        locked,
  output logic        source_busy,
  output logic        event_code_error,
  output logic        event_disparity_error,
  output logic        event_crc_error,
  output logic        event_truncated,
  output logic        event_lost,
  output logic        event_lock_loss,
  output logic        event_chunk_good
);

  logic        accept;
  logic        symbol_clk;
  logic [9:0]  symbol;
  logic        symbol_valid;
  logic        lose_lock;
  logic        aligned_valid;
  logic        aligned_lock_start;
  logic        aligned_drop;
  logic [9:0]  aligned_symbol;
  logic [7:0]  decoded_byte;
  logic        decoded_data;
  logic        decoded_start;
  logic        decoded_end;
  logic        decoded_busy_on;
  logic        decoded_busy_off;
  logic        decoded_bad_control;
  logic        decoded_code_error;
  logic        decoded_disparity_error;
  logic        decoded_lock_lost;
  logic        fifo_write;
  logic [11:0] fifo_write_entry;
  logic        fifo_two_free;
  logic        fifo_three_free;
  logic        code_error;
  logic        disparity_error;
  logic        crc_error;
  logic        truncated;
  logic        lost;
  logic        lock_loss;
  logic        chunk_good;

  // symbol register
  assign accept = link_valid && enable;

  ldec_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n)
      symbol <= '0;
    else
      symbol <= link_symbol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      symbol_valid <= 1'b0;
    else
      symbol_valid <= accept;
  end

  ldec_aligner u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .symbol_valid       (symbol_valid),
    .symbol             (symbol),
    .lose_lock          (lose_lock),
    .locked             (locked),
    .aligned_valid      (aligned_valid),
    .aligned_lock_start (aligned_lock_start),
    .aligned_drop       (aligned_drop),
    .aligned_symbol     (aligned_symbol)
  );

  ldec_decoder u_decoder (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .aligned_valid           (aligned_valid),
    .aligned_lock_start      (aligned_lock_start),
    .aligned_drop            (aligned_drop),
    .aligned_symbol          (aligned_symbol),
    .lose_lock               (lose_lock),
    .decoded_byte            (decoded_byte),
    .decoded_data            (decoded_data),
    .decoded_start           (decoded_start),
    .decoded_end             (decoded_end),
    .decoded_busy_on         (decoded_busy_on),
    .decoded_busy_off        (decoded_busy_off),
    .decoded_bad_control     (decoded_bad_control),
    .decoded_code_error      (decoded_code_error),
    .decoded_disparity_error (decoded_disparity_error),
    .decoded_lock_lost       (decoded_lock_lost)
  );

  ldec_framer u_framer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .decoded_byte            (decoded_byte),
    .decoded_data            (decoded_data),
    .decoded_start           (decoded_start),
    .decoded_end             (decoded_end),
    .decoded_busy_on         (decoded_busy_on),
    .decoded_busy_off        (decoded_busy_off),
    .decoded_bad_control     (decoded_bad_control),
    .decoded_code_error      (decoded_code_error),
    .decoded_disparity_error (decoded_disparity_error),
    .decoded_lock_lost       (decoded_lock_lost),
    .fifo_two_free           (fifo_two_free),
    .fifo_three_free         (fifo_three_free),
    .fifo_write              (fifo_write),
    .fifo_write_entry        (fifo_write_entry),
    .source_busy             (source_busy),
    .code_error              (code_error),
    .disparity_error         (disparity_error),
    .crc_error               (crc_error),
    .truncated               (truncated),
    .lost                    (lost),
    .lock_loss               (lock_loss),
    .chunk_good              (chunk_good)
  );

  ldec_byte_fifo #(
    .BYTE_FIFO_DEPTH (BYTE_FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (fifo_write),
    .write_entry (fifo_write_entry),
    .pop         (fifo_pop),
    .head_valid  (fifo_valid),
    .head_entry  (fifo_entry),
    .two_free    (fifo_two_free),
    .three_free  (fifo_three_free)
  );

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_code_error <= 1'b0;
      event_disparity_error <= 1'b0;
      event_crc_error <= 1'b0;
      event_truncated <= 1'b0;
      event_lost <= 1'b0;
      event_lock_loss <= 1'b0;
      event_chunk_good <= 1'b0;
    end else begin
      event_code_error <= code_error;
      event_disparity_error <= disparity_error;
      event_crc_error <= crc_error;
      event_truncated <= truncated;
      event_lost <= lost;
      event_lock_loss <= lock_loss;
      event_chunk_good <= chunk_good;
    end
  end

endmodule
