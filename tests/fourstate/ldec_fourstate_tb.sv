`timescale 1ns/1ps

module ldec_fourstate_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real RING_PERIOD = 25.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [239:0] link_symbol = '0;
  logic [23:0]  link_valid = '0;
  logic [23:0]  link_busy;
  logic [255:0] host_data;
  logic         host_valid;
  logic         host_last;
  logic         host_ready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  int errors = 0;
  bit skip_reset;

  ldec_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // idle commas on every link, running disparity alternating as a real source would send them
  logic comma_negative = 1'b1;
  always @(posedge clk) begin
    if (rst_n) begin
      link_symbol <= {24{comma_negative ? 10'h17C : 10'h283}};
      link_valid <= '1;
      comma_negative <= ~comma_negative;
    end
  end

  task automatic check_known(input string name, input logic [1023:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("FOURSTATE FAIL %s bit %0d is %b at %0t", name, i, value[i], $time);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_controls;
    check_known("host_valid", host_valid, 1);
    check_known("host_last", host_last, 1);
    check_known("link_busy", link_busy, 24);
    check_known("ring_out_frame", ring_out_frame, 1);
    check_known("scan_out", scan_out, 25);
    check_known("u_group0.out_valid", dut.u_group0.out_valid, 1);
    check_known("u_group1.out_valid", dut.u_group1.out_valid, 1);
    check_known("u_group2.out_valid", dut.u_group2.out_valid, 1);
    check_known("u_group3.out_valid", dut.u_group3.out_valid, 1);
    check_known("u_group0.out_last", dut.u_group0.out_last, 1);
    check_known("u_group0.ring_out_frame", dut.u_group0.ring_out_frame, 1);
    check_known("u_group3.ring_out_frame", dut.u_group3.ring_out_frame, 1);
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    // both resets at their minimum length of four ring_clk periods
    #(4 * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // synchronisers and pipelines settle
    repeat (20) @(posedge clk);
    check_controls();

    // comma traffic locks the aligners; no control may go unknown
    repeat (400) begin
      @(posedge clk);
      #1;
      check_controls();
      if (errors > 20)
        break;
    end

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d unknown control values", errors);
    $finish;
  end

endmodule
