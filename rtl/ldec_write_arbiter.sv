module ldec_write_arbiter #(
  parameter int REQUESTERS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] after_grant;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] lower_masked;
  logic [REQUESTERS-1:0] lower_plain;

  // requests from the one after the last served take priority
  assign masked = request & after_last;

  assign lower_masked[0] = 1'b0;
  assign lower_plain[0] = 1'b0;
  assign after_grant[0] = 1'b0;

  for (genvar i = 1; i < REQUESTERS; i++) begin : g_priority
    assign lower_masked[i] = |masked[i-1:0];
    assign lower_plain[i] = |request[i-1:0];
    assign after_grant[i] = |grant[i-1:0];
  end

  assign grant = (masked != '0) ? (masked & ~lower_masked) : (request & ~lower_plain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_last <= '1;
    else if (request != '0)
      after_last <= after_grant;
  end

endmodule
