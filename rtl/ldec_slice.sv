module ldec_slice #(
  parameter int WIDTH = 83
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign accept    = in_valid && ready_q;
  assign main_free = !main_valid || out_ready;

  // the head entry is refilled from the skid entry first to keep order
  always_comb begin
    main_load       = 1'b0;
    skid_load       = 1'b0;
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      if (skid_valid) begin
        main_load       = 1'b1;
        main_valid_next = 1'b1;
        skid_valid_next = 1'b0;
      end else if (accept) begin
        main_load       = 1'b1;
        main_valid_next = 1'b1;
      end else begin
        main_valid_next = 1'b0;
      end
    end else if (accept) begin
      skid_load       = 1'b1;
      skid_valid_next = 1'b1;
    end
  end

  // valid and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  // entries
  ldec_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  ldec_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= '0;
    else if (skid_valid)
      out_data <= skid_data;
    else
      out_data <= in_data;
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n)
      skid_data <= '0;
    else
      skid_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;

endmodule
