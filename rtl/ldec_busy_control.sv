module ldec_busy_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_allocated,
  input  logic       block_released,
  input  logic [4:0] busy_on,
  input  logic [4:0] busy_off,
  output logic [4:0] blocks_in_use,
  output logic       busy,
  output logic [3:0] group_busy
);

  // blocks in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      blocks_in_use <= '0;
    else if (block_allocated && !block_released)
      blocks_in_use <= blocks_in_use + 5'd1;
    else if (block_released && !block_allocated)
      blocks_in_use <= blocks_in_use - 5'd1;
  end

  // hysteresis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (blocks_in_use >= busy_on)
      busy <= 1'b1;
    else if (blocks_in_use < busy_off)
      busy <= 1'b0;
  end

  // one repeater per partition, placed at its north edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      group_busy <= '0;
    else
      group_busy <= {4{busy}};
  end

endmodule
