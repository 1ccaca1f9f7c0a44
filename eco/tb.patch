--- a/tb/ldec_top_tb.sv
+++ b/tb/ldec_top_tb.sv
@@ -78,6 +78,12 @@ module ldec_top_tb;
   localparam int READY_NEVER = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_BURSTS = 3;
+  localparam int READY_COUNTED = 4;
+
+  // PEAK_BLOCKS: blocks in use to fill to, and the points of the release sweep with the clk edge of the first
+  localparam int PEAK_FILL = 10;
+  localparam int PEAK_POINTS = 4;
+  localparam int PEAK_RELEASE_CYCLE = 2;
 
   // ports
   logic         clk;
@@ -791,6 +797,7 @@ module ldec_top_tb;
   int          ready_mode = READY_ALWAYS;
   int          ready_percent = 100;
   int          stall_left;
+  int          ready_credit;
   logic [63:0] block_words [128];
   int          block_row;
   longint      blocks_received;
@@ -805,6 +812,7 @@ module ldec_top_tb;
       READY_ALWAYS: return 1;
       READY_NEVER: return 0;
       READY_RANDOM: return chance(ready_percent);
+      READY_COUNTED: return ready_credit > 0;
       default: begin
         if (stall_left > 0) begin
           stall_left--;
@@ -837,6 +845,8 @@ module ldec_top_tb;
       if (previous_offer && {host_last, host_data} != previous_row)
         fail("host_data or host_last changed while stalled");
       if (host_valid && host_ready) begin
+        if (ready_mode == READY_COUNTED && ready_credit > 0)
+          ready_credit--;
         for (int word = 0; word < 4; word++)
           block_words[4*block_row + word] = host_data[64*word +: 64];
         if (block_row == 0)
@@ -1166,12 +1176,14 @@ module ldec_top_tb;
   endfunction
 
   // core reset clears the data path and the counters
+  int     peak_floor;
   longint blocks_at_reset;
   longint stalls_at_reset;
   int     good_at_reset [LINKS];
 
   always @(negedge rst_n) begin
     scoreboard_reset();
+    peak_floor = 0;
     blocks_at_reset = blocks_received;
     stalls_at_reset = host_stall_cycles;
     good_at_reset = delivered_good;
@@ -1374,6 +1386,30 @@ module ldec_top_tb;
     end
   endtask
 
+  // blocks in use as STATUS and PEAK_BLOCKS give them; the peak never reads below a STATUS read made since
+  // the last write to it or the core reset
+  task automatic read_in_use(output int in_use);
+    logic [31:0] status;
+    ring_read(0, 8'h03, status);
+    in_use = status[4:0];
+    if (in_use > peak_floor)
+      peak_floor = in_use;
+  endtask
+
+  task automatic read_peak(output int peak);
+    logic [31:0] result;
+    ring_read(0, 8'h06, result);
+    peak = result;
+    if (result > 16 || result < peak_floor)
+      fail($sformatf("PEAK_BLOCKS reads %0d, STATUS has read up to %0d blocks in use since the last write or core reset", result,
+                     peak_floor));
+  endtask
+
+  task automatic write_peak();
+    ring_write(0, 8'h06, random32());
+    peak_floor = 0;
+  endtask
+
   // common steps
   task automatic wait_cycles(input int count);
     repeat (count) @(posedge clk);
@@ -1778,6 +1814,7 @@ module ldec_top_tb;
     $display("stalls_busy: %0d blocks in use with the host stalled", in_use);
     if (in_use < 6 || !status[8])
       fail($sformatf("STATUS %08h with the host stalled", status));
+    ring_expect(0, 8'h06, in_use);
     ring_read(1, 8'h04, status);
     if (status[22:16] != 64)
       fail($sformatf("group 0 has %0d free pages with every chunk in blocks", status[22:16]));
@@ -1799,6 +1836,12 @@ module ldec_top_tb;
       fail($sformatf("link_busy fell at cycle %0d; with %0d blocks in use and BUSY_OFF 3 the block leaving at cycles %0d to %0d should clear it",
                      fall_cycle, in_use, block_first_row_cycle[departure], block_last_row_cycle[departure]));
 
+    // the peak holds the fill while the buffer drains
+    ring_read(0, 8'h03, status);
+    if (status[4:0] >= in_use)
+      fail($sformatf("STATUS %08h after the drain began from %0d blocks in use", status, in_use));
+    ring_expect(0, 8'h06, in_use);
+
     // bursty host stalls with the sources holding back on busy
     valid_percent = 70;
     ready_mode = READY_BURSTS;
@@ -1818,10 +1861,182 @@ module ldec_top_tb;
     wait_cycles(8);
     if (link_busy != 0)
       fail($sformatf("link_busy %06h after group 2's PAGE_THRESHOLD fell to 16", link_busy));
+    check_peak_blocks();
     check_top_counters();
     check_idle_status();
   endtask
 
+  // The access starts on a ring_clk edge whose next clk edge follows 4 to 7 ns later, so that the node's request
+  // meets clk in the same cycle each time, and the host takes the next block's 32 rows from the given clk edge
+  // on. A write of PEAK_BLOCKS returns the value read back after it, a read of STATUS its blocks in use.
+  task automatic release_around_access(input bit write, input int cycles, output int value);
+    realtime ring_edge;
+    bit      aligned;
+    aligned = 0;
+    while (!aligned) begin
+      @(posedge ring_clk);
+      ring_edge = $realtime;
+      @(posedge clk);
+      aligned = $realtime - ring_edge >= 4.0 && $realtime - ring_edge <= 7.0;
+    end
+    fork
+      if (write)
+        write_peak();
+      else
+        read_in_use(value);
+      begin
+        repeat (cycles) @(posedge clk);
+        @(negedge clk);
+        ready_credit = 32;
+      end
+    join
+    if (write)
+      read_peak(value);
+  endtask
+
+  // PEAK_BLOCKS as the buffer fills with the host stalled, drains a block at a time, and meets a reset of each
+  // clock in mid-traffic
+  task automatic check_peak_blocks();
+    logic [31:0] result;
+    int          status;
+    bit          returned;
+    int          peak;
+    int          held;
+    int          in_use;
+    int          previous;
+    int          filled;
+    int          level;
+    int          before_fall;
+    int          after_fall;
+
+    // a write at idle takes 0
+    write_peak();
+    ring_expect(0, 8'h06, 0);
+
+    // Blocks close only when full and busy comes only at 16, so the buffer fills while the host is stalled and
+    // blocks in use never fall. Each read of the peak then lies between the STATUS reads around it. Only group 0
+    // sends, so that its open block is the only one that does not reach the host.
+    ring_write(0, 8'h01, 0);
+    ring_write(0, 8'h02, 32'h0F10);
+    valid_percent = 100;
+    length_min = 41;
+    length_max = 56;
+    ready_mode = READY_NEVER;
+    set_traffic(1, 0, 5);
+    read_in_use(previous);
+    for (int i = 0; i < 12 && previous < PEAK_FILL; i++) begin
+      if (i == 1)
+        write_peak();
+      read_peak(peak);
+      read_in_use(in_use);
+      if (peak < previous || peak > in_use)
+        fail($sformatf("PEAK_BLOCKS reads %0d as the buffer fills, between STATUS reads of %0d and %0d", peak, previous,
+                       in_use));
+      previous = in_use;
+    end
+    set_traffic(0, 0, 5);
+    wait_cycles(500);
+    read_in_use(filled);
+    ring_expect(0, 8'h06, filled);
+    $display("stalls_busy: the buffer filled to %0d blocks with the host stalled", filled);
+    if (filled < 2 * PEAK_POINTS + 2 || filled > 14)
+      fail($sformatf("the buffer filled to %0d blocks, outside the %0d to 14 that the drain below needs", filled,
+                     2 * PEAK_POINTS + 2));
+
+    // A block leaves in each of four clk cycles around a STATUS read and then around a write of the peak, both
+    // started at the same phase of the clocks. The write takes the count that the read returned, before or after
+    // the fall, and the window holds both.
+    ready_mode = READY_COUNTED;
+    level = filled;
+    before_fall = 0;
+    after_fall = 0;
+    for (int point = 0; point < PEAK_POINTS; point++) begin
+      release_around_access(0, PEAK_RELEASE_CYCLE + point, in_use);
+      level--;
+      release_around_access(1, PEAK_RELEASE_CYCLE + point, peak);
+      if (in_use != level + 1 && in_use != level)
+        fail($sformatf("STATUS reads %0d as blocks in use fell from %0d", in_use, level + 1));
+      if (peak != level && peak != level - 1)
+        fail($sformatf("PEAK_BLOCKS reads %0d after a write as blocks in use fell from %0d", peak, level));
+      if (peak - level != in_use - level - 1)
+        fail($sformatf("release %0d cycles into an access: STATUS read %0d of %0d, but a write left PEAK_BLOCKS at %0d of %0d",
+                       PEAK_RELEASE_CYCLE + point, in_use, level + 1, peak, level));
+      before_fall += peak == level;
+      after_fall += peak == level - 1;
+      level--;
+    end
+    read_in_use(in_use);
+    if (in_use != level)
+      fail($sformatf("STATUS reads %0d blocks in use, %0d expected after the sweep", in_use, level));
+    $display("PEAK_BLOCKS write across a block's release: %0d points, %0d took the count before the fall, %0d after",
+             PEAK_POINTS, before_fall, after_fall);
+    if (before_fall == 0 || after_fall == 0)
+      fail("PEAK_BLOCKS write sweep did not cross the release");
+
+    // in mid-traffic the buffer fills on every link and then drains below the peak
+    ready_mode = READY_NEVER;
+    valid_percent = 30;
+    set_traffic(1, 0, LINKS - 1);
+    for (int i = 0; i < 12 && in_use < PEAK_FILL; i++)
+      read_in_use(in_use);
+    ready_mode = READY_ALWAYS;
+    wait_cycles(300);
+    read_in_use(in_use);
+    read_peak(held);
+    if (in_use >= held)
+      fail($sformatf("STATUS reads %0d blocks in use with the host taking every row, PEAK_BLOCKS %0d", in_use, held));
+
+    // A ring reset alone leaves the peak, and a write in the first cycle after it is ignored. After a second
+    // ring reset, a read in the first cycle that the ring takes returns the held value.
+    pulse_reset(0, 1, 100.0);
+    ring_access(1, 0, 8'h06, 0, status, result, returned);
+    if (returned)
+      fail($sformatf("write of PEAK_BLOCKS in the first cycle after a ring reset came back with status %0d", status));
+    ring_flush();
+    wait_ring_cycles(4);
+    read_peak(peak);
+    if (peak < held)
+      fail($sformatf("PEAK_BLOCKS reads %0d after a ring reset, %0d before it", peak, held));
+    pulse_reset(0, 1, 100.0);
+    wait_ring_cycles(3);
+    read_peak(peak);
+    if (peak < held)
+      fail($sformatf("PEAK_BLOCKS reads %0d right after a ring reset, %0d before it", peak, held));
+
+    // and goes on tracking: a write in mid-traffic takes the present count, which then rises with the host stalled
+    ready_mode = READY_NEVER;
+    read_in_use(previous);
+    write_peak();
+    read_peak(peak);
+    read_in_use(in_use);
+    if (peak < previous || peak > in_use)
+      fail($sformatf("PEAK_BLOCKS reads %0d after a ring reset and a write, between STATUS reads of %0d and %0d", peak,
+                     previous, in_use));
+    $display("stalls_busy: PEAK_BLOCKS %0d before a ring reset, %0d after it and a write", held, peak);
+
+    // a core reset alone in mid-traffic clears it; with the host still stalled it cannot exceed a later STATUS read
+    pulse_reset(1, 0, 100.0);
+    ring_access(0, 0, 8'h06, 0, status, result, returned);
+    read_in_use(in_use);
+    if (!returned || !(status == 2 || (status == 1 && result <= in_use)))
+      fail($sformatf("read of PEAK_BLOCKS right after a core reset: returned %0d status %0d data %0d, then STATUS %0d",
+                     returned, status, result, in_use));
+    $display("stalls_busy: PEAK_BLOCKS status %0d data %0d right after the core reset, %0d in use next", status, result,
+             in_use);
+
+    // drained, the peak keeps what followed the core reset; every link sends after the reset, so that the chunks
+    // that it lost are matched
+    ring_write(0, 8'h01, 100);
+    ready_mode = READY_ALWAYS;
+    wait_cycles(600);
+    set_traffic(0, 0, LINKS - 1);
+    wait_drained(6000);
+    check_delivery();
+    read_peak(peak);
+    if (peak == 0)
+      fail("PEAK_BLOCKS reads 0 after blocks were delivered");
+  endtask
+
   task automatic run_timeouts();
     longint idle_from;
     int     parts;
@@ -1948,12 +2163,13 @@ module ldec_top_tb;
     logic [31:0] defaults [5];
 
     // identification and reset values
-    ring_expect(0, 8'h00, 32'h4C44_0000);
+    ring_expect(0, 8'h00, 32'h4C44_0001);
     ring_expect(0, 8'h01, 4096);
     ring_expect(0, 8'h02, 32'h0A0C);
     ring_expect(0, 8'h03, 0);
     ring_expect(0, 8'h04, 0);
     ring_expect(0, 8'h05, 0);
+    ring_expect(0, 8'h06, 0);
     for (int group = 0; group < 4; group++) begin
       ring_expect(group + 1, 8'h00, 32'h4C44_0100 + group);
       ring_expect(group + 1, 8'h01, 32'h3F);
@@ -2033,7 +2249,7 @@ module ldec_top_tb;
 
     // writes to read-only registers are ignored
     ring_write(0, 8'h00, 32'h1234_5678);
-    ring_expect(0, 8'h00, 32'h4C44_0000);
+    ring_expect(0, 8'h00, 32'h4C44_0001);
     ring_write(0, 8'h03, 32'h1234_5678);
     ring_expect(0, 8'h03, 0);
     ring_write(3, 8'h00, 32'h1234_5678);
@@ -2046,7 +2262,7 @@ module ldec_top_tb;
       int node;
       int address;
       node = i;
-      address = (i == 0) ? 8'h06 : (i == 1 ? 8'h05 : (i == 2 ? 8'h17 : (i == 3 ? 8'h40 : 8'hFF)));
+      address = (i == 0) ? 8'h07 : (i == 1 ? 8'h05 : (i == 2 ? 8'h17 : (i == 3 ? 8'h40 : 8'hFF)));
       ring_access(0, node, address, 0, status, result, returned);
       if (status != 3)
         fail($sformatf("read of node %0d address %02h: status %0d, expected 3", node, address, status));
@@ -2087,6 +2303,22 @@ module ldec_top_tb;
     ring_write(0, 8'h04, 0);
     ring_expect(0, 8'h04, 0);
     check_idle_status();
+
+    // the traffic above raised the peak; a frame with a status leaves it, and a write takes the idle 0
+    begin
+      logic [55:0] answer;
+      logic [55:0] frame;
+      ring_read(0, 8'h06, result);
+      if (result == 0 || result > 16)
+        fail($sformatf("PEAK_BLOCKS reads %0d after blocks were delivered", result));
+      frame = {32'hFFFF_FFFF, 8'h06, 8'd0, 4'h1, 4'h1};
+      ring_frame(frame, 7, returned, answer);
+      if (!returned || answer != frame)
+        fail($sformatf("frame %014h with a status came back as %014h", frame, answer));
+      ring_expect(0, 8'h06, result);
+      ring_write(0, 8'h06, 32'hFFFF_FFFF);
+      ring_expect(0, 8'h06, 0);
+    end
   endtask
 
   task automatic run_resets();
@@ -2230,7 +2462,7 @@ module ldec_top_tb;
     int          done;
     int          landed;
     real         offset;
-    identity = node == 0 ? 32'h4C44_0000 : 32'h4C44_0100 + node - 1;
+    identity = node == 0 ? 32'h4C44_0001 : 32'h4C44_0100 + node - 1;
     no_response = 0;
     done = 0;
     landed = 0;
