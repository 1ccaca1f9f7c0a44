module ldec_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_hit,
  output logic [15:0] block_timeout,
  output logic [4:0]  busy_on,
  output logic [4:0]  busy_off,
  input  logic [4:0]  blocks_in_use,
  input  logic        busy,
  input  logic        block_sent,
  input  logic        host_stall
);

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_BLOCK_TIMEOUT  = 8'h01;
  localparam logic [7:0] ADDRESS_BUSY_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h03;
  localparam logic [7:0] ADDRESS_BLOCKS         = 8'h04;
  localparam logic [7:0] ADDRESS_HOST_STALLS    = 8'h05;

  logic write_timeout;
  logic write_threshold;
  logic clear_blocks;
  logic clear_stalls;

  assign write_timeout   = reg_access && reg_write && reg_address == ADDRESS_BLOCK_TIMEOUT;
  assign write_threshold = reg_access && reg_write && reg_address == ADDRESS_BUSY_THRESHOLD;
  assign clear_blocks    = reg_access && reg_write && reg_address == ADDRESS_BLOCKS;
  assign clear_stalls    = reg_access && reg_write && reg_address == ADDRESS_HOST_STALLS;

  // configuration
  logic timeout_clk;
  logic threshold_clk;

  ldec_clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (write_timeout),
    .scan_en   (scan_en),
    .gated_clk (timeout_clk)
  );

  ldec_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (write_threshold),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n)
      block_timeout <= 16'd4096;
    else
      block_timeout <= reg_write_data[15:0];
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_on  <= 5'd12;
      busy_off <= 5'd10;
    end else begin
      busy_on  <= reg_write_data[4:0];
      busy_off <= reg_write_data[12:8];
    end
  end

  // counters; a clear together with an event leaves one
  logic [15:0] blocks_count;
  logic [15:0] stalls_count;
  logic        blocks_load;
  logic        stalls_load;
  logic        blocks_clk;
  logic        stalls_clk;

  assign blocks_load = clear_blocks || (block_sent && blocks_count != 16'hFFFF);
  assign stalls_load = clear_stalls || (host_stall && stalls_count != 16'hFFFF);

  ldec_clock_gate u_blocks_gate (
    .clk       (clk),
    .enable    (blocks_load),
    .scan_en   (scan_en),
    .gated_clk (blocks_clk)
  );

  ldec_clock_gate u_stalls_gate (
    .clk       (clk),
    .enable    (stalls_load),
    .scan_en   (scan_en),
    .gated_clk (stalls_clk)
  );

  always_ff @(posedge blocks_clk or negedge rst_n) begin
    if (!rst_n)
      blocks_count <= '0;
    else if (clear_blocks)
      blocks_count <= 16'(block_sent);
    else
      blocks_count <= blocks_count + 16'd1;
  end

  always_ff @(posedge stalls_clk or negedge rst_n) begin
    if (!rst_n)
      stalls_count <= '0;
    else if (clear_stalls)
      stalls_count <= 16'(host_stall);
    else
      stalls_count <= stalls_count + 16'd1;
  end

  // read
  always_comb begin
    reg_hit       = 1'b1;
    reg_read_data = '0;
    case (reg_address)
      ADDRESS_ID:             reg_read_data = 32'h4C44_0000;
      ADDRESS_BLOCK_TIMEOUT:  reg_read_data = {16'd0, block_timeout};
      ADDRESS_BUSY_THRESHOLD: reg_read_data = {19'd0, busy_off, 3'd0, busy_on};
      ADDRESS_STATUS:         reg_read_data = {23'd0, busy, 3'd0, blocks_in_use};
      ADDRESS_BLOCKS:         reg_read_data = {16'd0, blocks_count};
      ADDRESS_HOST_STALLS:    reg_read_data = {16'd0, stalls_count};
      default:                reg_hit = 1'b0;
    endcase
  end

endmodule
