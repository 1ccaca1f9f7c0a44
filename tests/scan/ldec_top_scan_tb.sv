`timescale 1ns/1ps

module ldec_top_scan_tb;

  logic         clk;
  logic         ring_clk;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;
  logic [23:0]  link_busy;
  logic [255:0] host_data;
  logic         host_valid;
  logic         host_last;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  ldec_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .link_symbol    (240'b0),
    .link_valid     (24'b0),
    .link_busy      (link_busy),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (1'b0),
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

  // the top's own chains are 0 to 4, then five for each partition, ring_clk last in every group of five
  ldec_scan_flush #(
    .CHAINS      (25),
    .RING_CHAINS (25'b10000_10000_10000_10000_10000)
  ) u_flush (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
