`timescale 1ns / 1ps

module ldec_replay;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [239:0] link_symbol = '0;
  logic [23:0]  link_valid = '0;
  logic [23:0]  link_busy;
  logic [255:0] host_data;
  logic         host_valid;
  logic         host_last;
  logic         host_ready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [24:0]  scan_out;

  always #4.255 clk = ~clk;
  always #12.5 ring_clk = ~ring_clk;

  ldec_top u_dut (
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

  integer result_file;
  integer cycle = 0;
  integer stimulus_cycles = 0;
  logic   stimulus_started = 1'b0;
  logic [23:0] busy_seen = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // host rows and busy
  always @(posedge clk) begin
    if (rst_n && host_valid && host_ready)
      $fdisplay(result_file, "row %0d %0d %064h", cycle, host_last, host_data);
    if (stimulus_started)
      busy_seen <= busy_seen | link_busy;
  end

  // returned ring frames
  logic [7:0] frame_bytes [0:6];
  logic [7:0] returned [0:6];
  integer     frame_length = 0;
  integer     frames_returned = 0;

  always @(posedge ring_clk) begin
    if (ring_out_frame) begin
      if (frame_length < 7)
        frame_bytes[frame_length] <= ring_out_data;
      frame_length <= frame_length + 1;
    end else if (frame_length != 0) begin
      if (frame_length == 7) begin
        for (int i = 0; i < 7; i++)
          returned[i] <= frame_bytes[i];
        frames_returned <= frames_returned + 1;
      end else begin
        $fdisplay(result_file, "error ring frame of %0d bytes", frame_length);
      end
      frame_length <= 0;
    end
  end

  task automatic ring_read(input logic [7:0] node, input logic [7:0] address);
    logic [7:0] request [0:6];
    integer     returned_before;
    integer     waited;
    request[0] = 8'h00;
    request[1] = node;
    request[2] = address;
    for (int i = 3; i < 7; i++)
      request[i] = 8'h00;
    returned_before = frames_returned;

    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = request[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;

    waited = 0;
    while (frames_returned == returned_before && waited < 400) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (frames_returned == returned_before)
      $fdisplay(result_file, "error no frame returned for node %0d address %02h", node, address);
    else
      $fdisplay(result_file, "reg %0d %02h %0d %02x%02x%02x%02x", node, address, returned[0][7:4],
                returned[6], returned[5], returned[4], returned[3]);
  endtask

  // stimulus replay
  string  stimulus_name;
  string  result_name;
  string  reads_name;
  integer stimulus_file;
  integer reads_file;
  integer drain;
  integer fields;
  logic [0:0]   ready_value;
  logic [23:0]  valid_value;
  logic [239:0] symbol_value;
  integer node_value;
  integer address_value;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name))
      stimulus_name = "stimulus.txt";
    if (!$value$plusargs("result=%s", result_name))
      result_name = "result.txt";
    if (!$value$plusargs("reads=%s", reads_name))
      reads_name = "";
    if (!$value$plusargs("drain=%d", drain))
      drain = 6000;
    result_file = $fopen(result_name, "w");
    stimulus_file = $fopen(stimulus_name, "r");
    if (stimulus_file == 0) begin
      $fdisplay(result_file, "error cannot open %s", stimulus_name);
      $fclose(result_file);
      $finish;
    end

    // Both resets are released at time 0 and asserted once the synchronisers
    // have come out of their start state, so that every asynchronous reset sees
    // a falling edge in a two-state simulator too.
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    // frames in the first ring cycles after release are ignored
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    $fdisplay(result_file, "start %0d", cycle);
    stimulus_started = 1'b1;

    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h\n", ready_value, valid_value, symbol_value);
      if (fields == 3) begin
        host_ready = ready_value[0];
        link_valid = valid_value;
        link_symbol = symbol_value;
        stimulus_cycles = stimulus_cycles + 1;
        @(negedge clk);
      end
    end
    $fclose(stimulus_file);
    link_valid = '0;
    host_ready = 1'b1;
    $fdisplay(result_file, "stimulus %0d", stimulus_cycles);

    repeat (drain) @(negedge clk);
    $fdisplay(result_file, "busy %06h", busy_seen);

    if (reads_name != "") begin
      reads_file = $fopen(reads_name, "r");
      while (reads_file != 0 && !$feof(reads_file)) begin
        fields = $fscanf(reads_file, "%d %h\n", node_value, address_value);
        if (fields == 2)
          ring_read(node_value[7:0], address_value[7:0]);
      end
      if (reads_file != 0)
        $fclose(reads_file);
    end

    $fdisplay(result_file, "end %0d", cycle);
    $fclose(result_file);
    $finish;
  end

endmodule
