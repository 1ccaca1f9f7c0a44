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

  // two repeaters per partition along the north strip; with the partition's own two
  // registers, link_busy follows blocks_in_use by five cycles
  logic [3:0] busy_repeat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_repeat <= '0;
      group_busy  <= '0;
    end else begin
      busy_repeat <= {4{busy}};
      group_busy  <= busy_repeat;
    end
  end

endmodule
