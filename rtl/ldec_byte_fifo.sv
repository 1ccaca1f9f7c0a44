module ldec_byte_fifo #(
  parameter int BYTE_FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [11:0] write_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_entry,
  output logic        two_free,
  output logic        three_free
);

  localparam int POINTER_BITS = $clog2(BYTE_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(BYTE_FIFO_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(BYTE_FIFO_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [11:0]             entries [BYTE_FIFO_DEPTH];
  logic                    take;

  assign take = pop && head_valid;
  assign head_valid = count != '0;
  assign head_entry = entries[read_pointer];
  assign two_free = count <= COUNT_BITS'(BYTE_FIFO_DEPTH - 2);
  assign three_free = count <= COUNT_BITS'(BYTE_FIFO_DEPTH - 3);

  // entries
  for (genvar i = 0; i < BYTE_FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] stored;

    ldec_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= write_entry;
    end

    assign entries[i] = stored;
  end

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (take)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(take);
    end
  end

  // before the first reset the state is random, so the check starts once a reset has been applied
  logic reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen <= 1'b1;

  // the framer keeps one entry free for a close mark, so a write never meets a full fifo
  always @(posedge clk) begin
    if (reset_seen && rst_n && write)
      assert (count != COUNT_BITS'(BYTE_FIFO_DEPTH))
        else $error("ldec_byte_fifo: write to a full fifo");
  end

endmodule
