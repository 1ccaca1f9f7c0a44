`timescale 1ns / 1ps

module busy_latency;

  localparam int LINKS = 24;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_6 = 8'hDC;
  localparam int CHUNK_BYTES = 200;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [239:0] link_symbol = '0;
  logic [23:0]  link_valid = '0;
  logic [23:0]  link_busy;
  logic [255:0] host_data;
  logic         host_valid;
  logic         host_last;
  logic         host_ready = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [24:0]  scan_out;

  always #4.255 clk = !clk;
  always #12.5 ring_clk = !ring_clk;

  ldec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_symbol    (link_symbol),
    .link_valid     (link_valid),
    .link_busy      (link_busy),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (host_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // thresholds: the reset values unless given, and the latency allowed
  int busy_on = 12;
  int busy_off = 10;
  int limit = 6;
  int max_cycles = 20000;
  bit programmed;

  task automatic fail(input string message);
    $display("BUSY_LATENCY FAIL: %s", message);
    $fatal(1);
  endtask

  // 8b/10b, RD- forms written abcdei and fghj; bit 0 of a symbol is bit a
  function automatic logic [5:0] reverse6(input logic [5:0] written);
    for (int i = 0; i < 6; i++)
      reverse6[i] = written[5 - i];
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] written);
    for (int i = 0; i < 4; i++)
      reverse4[i] = written[3 - i];
  endfunction

  logic [5:0] data6 [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                             6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                             6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                             6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  logic [3:0] data4 [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  logic [3:0] control4 [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  bit disparity;

  function automatic logic [9:0] encode(input logic [7:0] value, input bit control);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    x = value[4:0];
    y = value[7:5];
    six = control ? 6'b001111 : data6[x];
    if (disparity && ($countones(six) != 3 || (!control && x == 7)))
      six = ~six;
    if ($countones(six) != 3)
      disparity = !disparity;
    if (control)
      four = control4[y];
    else if (y == 7 && ((!disparity && (x == 17 || x == 18 || x == 20)) || (disparity && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = data4[y];
    if (disparity && (control || $countones(four) != 2 || y == 3))
      four = ~four;
    if ($countones(four) != 2)
      disparity = !disparity;
    return {reverse4(four), reverse6(six)};
  endfunction

  // crc-32 (IEEE 802.3), sent least significant byte first
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ value;
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // every link carries the same symbol stream, one symbol a cycle
  task automatic send(input logic [7:0] value, input bit control);
    @(posedge clk);
    #1;
    link_symbol <= {LINKS{encode(value, control)}};
    link_valid <= '1;
  endtask

  bit stop_sources;
  int chunks_sent;

  task automatic send_chunk(input int number);
    logic [7:0]  data [CHUNK_BYTES];
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < CHUNK_BYTES - 4; i++) begin
      data[i] = 8'(number * 31 + i);
      crc = crc_update(crc, data[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      data[CHUNK_BYTES - 4 + i] = crc[8*i +: 8];
    send(K28_1, 1);
    for (int i = 0; i < CHUNK_BYTES; i++)
      send(data[i], 0);
    send(K28_6, 1);
    chunks_sent++;
  endtask

  // a source finishes its chunk once busy is seen and then sends idles
  initial begin : sources
    @(posedge rst_n);
    repeat (20)
      send(K28_5, 1);
    forever begin
      if (stop_sources)
        send(K28_5, 1);
      else
        send_chunk(chunks_sent);
    end
  end

  // ring write of BUSY_THRESHOLD at node 0, checked for status done on its return
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] frame [7];
    logic [7:0] returned [7];
    frame = '{8'h01, 8'h00, address, value[7:0], value[15:8], value[23:16], value[31:24]};
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_frame <= 1;
      ring_in_data <= frame[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_frame <= 0;
    ring_in_data <= '0;
    for (int wait_cycles = 0; ring_out_frame !== 1; wait_cycles++) begin
      if (wait_cycles > 400)
        fail("the BUSY_THRESHOLD write did not come back on the ring");
      @(negedge ring_clk);
    end
    for (int i = 0; i < 7; i++) begin
      returned[i] = ring_out_data;
      @(negedge ring_clk);
    end
    if (returned[0] !== 8'h11)
      fail($sformatf("the BUSY_THRESHOLD write returned command byte %02h, not 11", returned[0]));
  endtask

  // cycles counted on clk, levels sampled between edges
  int cycle;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin : measure
    int reached;
    int rose_first;
    int rose_all;
    int fell_below;
    int fell_first;
    int fell_all;
    bit over;
    string verdict;
    string report;
    int channel;

    if ($value$plusargs("busy_on=%d", busy_on))
      programmed = 1;
    if ($value$plusargs("busy_off=%d", busy_off))
      programmed = 1;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));

    #200;
    rst_n = 1;
    ring_rst_n = 1;
    if (programmed) begin
      repeat (10)
        @(posedge ring_clk);
      ring_write(8'h02, {19'd0, 5'(busy_off), 3'd0, 5'(busy_on)});
      repeat (4)
        @(posedge clk);
    end
    @(negedge clk);
    if (dut.east_busy_on != busy_on || dut.east_busy_off != busy_off)
      fail($sformatf("the block buffer uses thresholds %0d and %0d, not %0d and %0d",
                     dut.east_busy_on, dut.east_busy_off, busy_on, busy_off));

    // host stalled: blocks fill up to busy_on
    reached = -1;
    while (reached < 0) begin
      @(negedge clk);
      if (link_busy !== '0)
        fail($sformatf("link_busy is %06h before the blocks in use reach %0d", link_busy, busy_on));
      if (dut.u_busy_control.blocks_in_use >= busy_on)
        reached = cycle;
      else if (cycle > max_cycles)
        fail($sformatf("the blocks in use reached %0d of %0d in %0d cycles", dut.u_busy_control.blocks_in_use, busy_on, max_cycles));
    end
    rose_first = -1;
    while (link_busy !== '1) begin
      @(negedge clk);
      if (rose_first < 0 && link_busy !== '0)
        rose_first = cycle;
      if (cycle - reached > 4 * limit)
        fail($sformatf("link_busy is %06h %0d cycles after the blocks in use reached %0d", link_busy, cycle - reached, busy_on));
    end
    rose_all = cycle;
    stop_sources = 1;
    $display("busy on: blocks in use reached %0d at cycle %0d, link_busy rose on the first link %0d and on all %0d links %0d cycles later",
             busy_on, reached, rose_first - reached, LINKS, rose_all - reached);

    // host takes blocks again: blocks in use fall below busy_off
    repeat (20)
      @(negedge clk);
    host_ready = 1;
    fell_below = -1;
    while (fell_below < 0) begin
      @(negedge clk);
      if (link_busy !== '1)
        fail($sformatf("link_busy is %06h before the blocks in use fall below %0d", link_busy, busy_off));
      if (dut.u_busy_control.blocks_in_use < busy_off)
        fell_below = cycle;
      else if (cycle - rose_all > max_cycles)
        fail($sformatf("the blocks in use stayed at %0d, not below %0d, for %0d cycles", dut.u_busy_control.blocks_in_use, busy_off, max_cycles));
    end
    fell_first = -1;
    while (link_busy !== '0) begin
      @(negedge clk);
      if (fell_first < 0 && link_busy !== '1)
        fell_first = cycle;
      if (cycle - fell_below > 4 * limit)
        fail($sformatf("link_busy is %06h %0d cycles after the blocks in use fell below %0d", link_busy, cycle - fell_below, busy_off));
    end
    fell_all = cycle;
    $display("busy off: blocks in use fell below %0d at cycle %0d, link_busy fell on the first link %0d and on all %0d links %0d cycles later",
             busy_off, fell_below, fell_first - fell_below, LINKS, fell_all - fell_below);

    over = rose_all - reached > limit || fell_all - fell_below > limit;
    verdict = $sformatf("BUSY_LATENCY %s: %0d and %0d cycles, at most %0d, thresholds %0d and %0d, %0d chunks a link",
                        over ? "FAIL" : "PASS", rose_all - reached, fell_all - fell_below, limit, busy_on, busy_off, chunks_sent);
    if ($value$plusargs("report=%s", report)) begin
      channel = $fopen(report, "w");
      $fdisplay(channel, "FIGURE busy_on_cycles %0d", rose_all - reached);
      $fdisplay(channel, "FIGURE busy_off_cycles %0d", fell_all - fell_below);
      $fdisplay(channel, "%s", verdict);
      $fclose(channel);
    end
    $display("FIGURE busy_on_cycles %0d", rose_all - reached);
    $display("FIGURE busy_off_cycles %0d", fell_all - fell_below);
    $display("%s", verdict);
    if (over)
      $fatal(1);
    $finish(0);
  end

  // the encoder against the standard's K28.5
  initial begin
    disparity = 0;
    if (encode(K28_5, 1) != 10'h17C || encode(K28_5, 1) != 10'h283 || disparity != 0)
      fail("the 8b/10b encoder does not give K28.5 as 17C and 283");
  end

endmodule
