module ldec_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic        access_ack,
  output logic [31:0] response_data,
  output logic [1:0]  response_status,
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_hit
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  logic request_sync;
  logic idle;

  ldec_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_req),
    .sync_out (request_sync)
  );

  assign idle = !reg_access && !access_ack;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_access <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      reg_access <= idle && request_sync;
      if (reg_access)
        access_ack <= 1'b1;
      else if (!request_sync)
        access_ack <= 1'b0;
    end
  end

  // the held command and response registers have no reset, because a reset of
  // either side must not turn a request in flight into another access
  always_ff @(posedge clk) begin
    if (idle && request_sync) begin
      reg_write <= access_write;
      reg_address <= access_address;
      reg_write_data <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_access) begin
      response_data <= reg_hit ? reg_read_data : 32'd0;
      response_status <= reg_hit ? STATUS_DONE : STATUS_NO_REGISTER;
    end
  end

endmodule
