`timescale 1ns/1ps

module ldec_group_scan_tb;

  logic        clk;
  logic        ring_clk;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;
  logic [5:0]  link_busy;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic [23:0] out_desc;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  ldec_group dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .link_symbol    (60'b0),
    .link_valid     (6'b0),
    .link_busy      (link_busy),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_desc       (out_desc),
    .out_ready      (1'b0),
    .busy_in        (1'b0),
    .group_id       (2'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ldec_scan_flush #(
    .CHAINS      (5),
    .RING_CHAINS (5'b10000)
  ) u_flush (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
