--- a/rtl/ldec_top_regs.sv
+++ b/rtl/ldec_top_regs.sv
@@ -23,16 +23,20 @@
   localparam logic [7:0] ADDRESS_STATUS         = 8'h03;
   localparam logic [7:0] ADDRESS_BLOCKS         = 8'h04;
   localparam logic [7:0] ADDRESS_HOST_STALLS    = 8'h05;
+  localparam logic [7:0] ADDRESS_PEAK_BLOCKS    = 8'h06;
+  localparam logic [7:0] REVISION               = 8'h01;
 
   logic write_timeout;
   logic write_threshold;
   logic clear_blocks;
   logic clear_stalls;
+  logic write_peak;
 
   assign write_timeout   = reg_access && reg_write && reg_address == ADDRESS_BLOCK_TIMEOUT;
   assign write_threshold = reg_access && reg_write && reg_address == ADDRESS_BUSY_THRESHOLD;
   assign clear_blocks    = reg_access && reg_write && reg_address == ADDRESS_BLOCKS;
   assign clear_stalls    = reg_access && reg_write && reg_address == ADDRESS_HOST_STALLS;
+  assign write_peak      = reg_access && reg_write && reg_address == ADDRESS_PEAK_BLOCKS;
 
   // configuration
   logic timeout_clk;
@@ -112,17 +116,40 @@
       stalls_count <= stalls_count + 16'd1;
   end
 
+  // the largest blocks in use since the reset or the last write; a write takes the present value, and a
+  // rise in the write's cycle is taken in the next
+  logic [4:0] peak_blocks;
+  logic       peak_load;
+  logic       peak_clk;
+
+  assign peak_load = write_peak || blocks_in_use > peak_blocks;
+
+  ldec_clock_gate u_peak_gate (
+    .clk       (clk),
+    .enable    (peak_load),
+    .scan_en   (scan_en),
+    .gated_clk (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk or negedge rst_n) begin
+    if (!rst_n)
+      peak_blocks <= '0;
+    else
+      peak_blocks <= blocks_in_use;
+  end
+
   // read
   always_comb begin
     reg_hit       = 1'b1;
     reg_read_data = '0;
     case (reg_address)
-      ADDRESS_ID:             reg_read_data = 32'h4C44_0000;
+      ADDRESS_ID:             reg_read_data = {24'h4C4400, REVISION};
       ADDRESS_BLOCK_TIMEOUT:  reg_read_data = {16'd0, block_timeout};
       ADDRESS_BUSY_THRESHOLD: reg_read_data = {19'd0, busy_off, 3'd0, busy_on};
       ADDRESS_STATUS:         reg_read_data = {23'd0, busy, 3'd0, blocks_in_use};
       ADDRESS_BLOCKS:         reg_read_data = {16'd0, blocks_count};
       ADDRESS_HOST_STALLS:    reg_read_data = {16'd0, stalls_count};
+      ADDRESS_PEAK_BLOCKS:    reg_read_data = {27'd0, peak_blocks};
       default:                reg_hit = 1'b0;
     endcase
   end
