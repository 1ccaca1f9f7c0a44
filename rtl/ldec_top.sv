module ldec_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [239:0] link_symbol,
  input  logic [23:0]  link_valid,
  output logic [23:0]  link_busy,
  output logic [255:0] host_data,
  output logic         host_valid,
  output logic         host_last,
  input  logic         host_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // resets of the top's own logic; the east end has its own synchroniser, so that its
  // recovery paths stay local
  logic core_rst_n;
  logic east_rst_n;
  logic ring_sync_rst_n;

  ldec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  ldec_reset_sync u_east_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (east_rst_n)
  );

  ldec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_sync_rst_n)
  );

  // partition ports
  logic [3:0]   group_valid;
  logic [255:0] group_data;
  logic [3:0]   group_last;
  logic [95:0]  group_desc;
  logic [3:0]   group_ready;
  logic [3:0]   group_busy;
  logic [39:0]  ring_data;
  logic [4:0]   ring_frame;

  ldec_group u_group0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_symbol    (link_symbol[59:0]),
    .link_valid     (link_valid[5:0]),
    .link_busy      (link_busy[5:0]),
    .out_valid      (group_valid[0]),
    .out_last       (group_last[0]),
    .out_data       (group_data[63:0]),
    .out_desc       (group_desc[23:0]),
    .out_ready      (group_ready[0]),
    .busy_in        (group_busy[0]),
    .group_id       (2'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[7:0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[15:8]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  ldec_group u_group1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_symbol    (link_symbol[119:60]),
    .link_valid     (link_valid[11:6]),
    .link_busy      (link_busy[11:6]),
    .out_valid      (group_valid[1]),
    .out_last       (group_last[1]),
    .out_data       (group_data[127:64]),
    .out_desc       (group_desc[47:24]),
    .out_ready      (group_ready[1]),
    .busy_in        (group_busy[1]),
    .group_id       (2'd1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[15:8]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[23:16]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  ldec_group u_group2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_symbol    (link_symbol[179:120]),
    .link_valid     (link_valid[17:12]),
    .link_busy      (link_busy[17:12]),
    .out_valid      (group_valid[2]),
    .out_last       (group_last[2]),
    .out_data       (group_data[191:128]),
    .out_desc       (group_desc[71:48]),
    .out_ready      (group_ready[2]),
    .busy_in        (group_busy[2]),
    .group_id       (2'd2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[23:16]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[31:24]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  ldec_group u_group3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_symbol    (link_symbol[239:180]),
    .link_valid     (link_valid[23:18]),
    .link_busy      (link_busy[23:18]),
    .out_valid      (group_valid[3]),
    .out_last       (group_last[3]),
    .out_data       (group_data[255:192]),
    .out_desc       (group_desc[95:72]),
    .out_ready      (group_ready[3]),
    .busy_in        (group_busy[3]),
    .group_id       (2'd3),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[31:24]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[39:32]),
    .ring_out_frame (ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20])
  );

  // top chains are stitched by scan insertion
  assign scan_out[4:0] = '0;

  // configuration and status
  logic [15:0] block_timeout;
  logic [4:0]  busy_on;
  logic [4:0]  busy_off;
  logic [4:0]  blocks_in_use;
  logic        busy;

  // partition buses east along the north strip: the register slice at each partition, then
  // further slices, more for the groups further west; descriptor bits 23:18 are reserved
  localparam int LANE_WIDTH = 83;

  logic [1023:0] row_data;
  logic [3:0]    row_valid;
  logic [19:0]   row_index;
  logic [3:0]    row_close;
  logic [3:0]    row_grant;
  logic [15:0]   east_block_timeout;

  genvar g;
  genvar s;
  generate
    for (g = 0; g < 4; g++) begin : g_lane
      localparam int HOPS = 3 - g;

      logic [HOPS:0]         hop_valid;
      logic [LANE_WIDTH-1:0] hop_data [HOPS+1];
      logic [HOPS:0]         hop_ready;

      ldec_slice #(
        .WIDTH (LANE_WIDTH)
      ) u_slice (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (group_valid[g]),
        .in_data   ({group_desc[24*g +: 18], group_last[g], group_data[64*g +: 64]}),
        .in_ready  (group_ready[g]),
        .out_valid (hop_valid[0]),
        .out_data  (hop_data[0]),
        .out_ready (hop_ready[0])
      );

      for (s = 0; s < HOPS; s++) begin : g_hop
        ldec_slice #(
          .WIDTH (LANE_WIDTH)
        ) u_slice (
          .clk       (clk),
          .rst_n     (core_rst_n),
          .scan_en   (scan_en),
          .in_valid  (hop_valid[s]),
          .in_data   (hop_data[s]),
          .in_ready  (hop_ready[s]),
          .out_valid (hop_valid[s+1]),
          .out_data  (hop_data[s+1]),
          .out_ready (hop_ready[s+1])
        );
      end

      ldec_gatherer u_gatherer (
        .clk           (clk),
        .rst_n         (east_rst_n),
        .scan_en       (scan_en),
        .group_id      (2'(g)),
        .block_timeout (east_block_timeout),
        .in_valid      (hop_valid[HOPS]),
        .in_data       (hop_data[HOPS][63:0]),
        .in_last       (hop_data[HOPS][64]),
        .in_desc       (hop_data[HOPS][82:65]),
        .in_ready      (hop_ready[HOPS]),
        .row_valid     (row_valid[g]),
        .row_data      (row_data[256*g +: 256]),
        .row_index     (row_index[5*g +: 5]),
        .row_close     (row_close[g]),
        .row_grant     (row_grant[g])
      );
    end
  endgenerate

  // block buffer
  logic         write_enable;
  logic [8:0]   write_address;
  logic [255:0] write_data;
  logic         read_enable;
  logic [8:0]   read_address;
  logic [255:0] read_data;
  logic         release_valid;
  logic [3:0]   release_block;
  logic         block_allocated;
  logic         queue_valid;
  logic [3:0]   queue_block;
  logic [4:0]   queue_last_row;
  logic         queue_pop;

  ldec_block_packer u_packer (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .scan_en         (scan_en),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_index       (row_index),
    .row_close       (row_close),
    .row_grant       (row_grant),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .release_valid   (release_valid),
    .release_block   (release_block),
    .block_counted   (block_allocated),
    .queue_valid     (queue_valid),
    .queue_block     (queue_block),
    .queue_last_row  (queue_last_row),
    .queue_pop       (queue_pop)
  );

  ldec_block_buffer u_block_buffer (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // host port
  logic block_sent;
  logic host_stall;

  ldec_host_output u_host_output (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .queue_valid    (queue_valid),
    .queue_block    (queue_block),
    .queue_last_row (queue_last_row),
    .queue_pop      (queue_pop),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_block  (release_block),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (host_ready),
    .block_sent     (block_sent),
    .host_stall     (host_stall)
  );

  // busy
  logic [4:0] east_blocks_in_use;
  logic       east_busy;
  logic [4:0] east_busy_on;
  logic [4:0] east_busy_off;

  ldec_busy_control u_busy_control (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .block_allocated (block_allocated),
    .block_released  (release_valid),
    .busy_on         (east_busy_on),
    .busy_off        (east_busy_off),
    .blocks_in_use   (east_blocks_in_use),
    .busy            (east_busy),
    .group_busy      (group_busy)
  );

  // configuration east and status west, two registers each way along the north strip;
  // a register change or a counter event takes effect two cycles later
  logic [25:0] config_hop;
  logic [5:0]  status_hop;
  logic [1:0]  event_east;
  logic [1:0]  event_hop;
  logic        block_sent_west;
  logic        host_stall_west;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_hop      <= {16'd4096, 5'd12, 5'd10};
      blocks_in_use   <= '0;
      busy            <= 1'b0;
      block_sent_west <= 1'b0;
      host_stall_west <= 1'b0;
    end else begin
      config_hop      <= {block_timeout, busy_on, busy_off};
      blocks_in_use   <= status_hop[4:0];
      busy            <= status_hop[5];
      block_sent_west <= event_hop[0];
      host_stall_west <= event_hop[1];
    end
  end

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      east_block_timeout <= 16'd4096;
      east_busy_on       <= 5'd12;
      east_busy_off      <= 5'd10;
      status_hop         <= '0;
      event_east         <= '0;
      event_hop          <= '0;
    end else begin
      east_block_timeout <= config_hop[25:10];
      east_busy_on       <= config_hop[9:5];
      east_busy_off      <= config_hop[4:0];
      status_hop         <= {east_busy, east_blocks_in_use};
      event_east         <= {host_stall, block_sent};
      event_hop          <= event_east;
    end
  end

  // registers
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_hit;

  ldec_top_regs u_top_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_hit        (reg_hit),
    .block_timeout  (block_timeout),
    .busy_on        (busy_on),
    .busy_off       (busy_off),
    .blocks_in_use  (blocks_in_use),
    .busy           (busy),
    .block_sent     (block_sent_west),
    .host_stall     (host_stall_west)
  );

  // ring node 0
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_ack;
  logic [31:0] response_data;
  logic [1:0]  response_status;
  logic [7:0]  ring_input_data;
  logic        ring_input_frame;
  logic        core_in_reset;

  assign core_in_reset = !core_rst_n;

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_input_data  <= '0;
      ring_input_frame <= 1'b0;
    end else begin
      ring_input_data  <= ring_in_data;
      ring_input_frame <= ring_in_frame;
    end
  end

  ldec_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .node_id         (3'd0),
    .ring_in_data    (ring_input_data),
    .ring_in_frame   (ring_input_frame),
    .ring_out_data   (ring_data[7:0]),
    .ring_out_frame  (ring_frame[0]),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_ack      (access_ack),
    .response_data   (response_data),
    .response_status (response_status),
    .core_in_reset   (core_in_reset)
  );

  ldec_reg_bridge u_reg_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_ack      (access_ack),
    .response_data   (response_data),
    .response_status (response_status),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_hit         (reg_hit)
  );

  // ring return from group 3 to the west pins
  logic [7:0] ring_return_data;
  logic       ring_return_frame;

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_return_data  <= '0;
      ring_return_frame <= 1'b0;
      ring_out_data     <= '0;
      ring_out_frame    <= 1'b0;
    end else begin
      ring_return_data  <= ring_data[39:32];
      ring_return_frame <= ring_frame[4];
      ring_out_data     <= ring_return_data;
      ring_out_frame    <= ring_return_frame;
    end
  end

endmodule
