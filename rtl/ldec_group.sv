module ldec_group #(
  parameter int BYTE_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] link_symbol,
  input  logic [5:0]  link_valid,
  output logic [5:0]  link_busy,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  output logic [23:0] out_desc,
  input  logic        out_ready,
  input  logic        busy_in,
  input  logic [1:0]  group_id,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  localparam int LINKS = 6;

  logic        core_rst_n;
  logic        ring_sync_rst_n;
  logic        core_in_reset;

  logic [1:0]  group_number;
  logic [1:0]  ring_group_number;
  logic [2:0]  node_id;
  logic        busy_top;

  logic [5:0]  link_enable;
  logic [15:0] chunk_timeout;
  logic [6:0]  page_threshold;

  logic [5:0]  fifo_valid;
  logic [71:0] fifo_entry;
  logic [5:0]  fifo_pop;
  logic [5:0]  link_locked;
  logic [5:0]  source_busy;
  logic [5:0]  event_code_error;
  logic [5:0]  event_disparity_error;
  logic [5:0]  event_crc_error;
  logic [5:0]  event_truncated;
  logic [5:0]  event_lost;
  logic [5:0]  event_lock_loss;
  logic [5:0]  event_chunk_good;

  logic        pb_write_enable;
  logic [8:0]  pb_write_address;
  logic [63:0] pb_write_data;
  logic        pb_read_enable;
  logic [8:0]  pb_read_address;
  logic [63:0] pb_read_data;

  logic        queue_valid;
  logic [5:0]  queue_first_page;
  logic [23:0] queue_desc;
  logic        queue_pop;
  logic [5:0]  lookup_page;
  logic [5:0]  lookup_next;
  logic        release_valid;
  logic [5:0]  release_page;
  logic [6:0]  free_pages;
  logic        pages_low;
  logic [5:0]  page_truncated;
  logic [5:0]  queue_lost;

  logic        access_req;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_ack;
  logic [31:0] response_data;
  logic [1:0]  response_status;
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_hit;

  // resets
  ldec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  ldec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_sync_rst_n)
  );

  assign core_in_reset = !core_rst_n;

  // group_id is taken on ring_clk only, and the core side copies the ring side's register, so that the
  // strap reaches one clock domain from the pin
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n)
      ring_group_number <= '0;
    else
      ring_group_number <= group_id;
  end

  // static and busy inputs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_number <= '0;
      busy_top <= 1'b0;
    end else begin
      group_number <= ring_group_number;
      busy_top <= busy_in;
    end
  end

  assign node_id = {1'b0, ring_group_number} + 3'd1;

  // link busy outputs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      link_busy <= '0;
    else
      link_busy <= {LINKS{busy_top || pages_low}};
  end

  // link units
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    ldec_link #(
      .BYTE_FIFO_DEPTH (BYTE_FIFO_DEPTH)
    ) u_link (
      .clk                   (clk),
      .rst_n                 (core_rst_n),
      .scan_en               (scan_en),
      .link_symbol           (link_symbol[10 * k +: 10]),
      .link_valid            (link_valid[k]),
      .enable                (link_enable[k]),
      .fifo_valid            (fifo_valid[k]),
      .fifo_entry            (fifo_entry[12 * k +: 12]),
      .fifo_pop              (fifo_pop[k]),
      .locked                (link_locked[k]),
      .source_busy           (source_busy[k]),
      .event_code_error      (event_code_error[k]),
      .event_disparity_error (event_disparity_error[k]),
      .event_crc_error       (event_crc_error[k]),
      .event_truncated       (event_truncated[k]),
      .event_lost            (event_lost[k]),
      .event_lock_loss       (event_lock_loss[k]),
      .event_chunk_good      (event_chunk_good[k])
    );
  end

  // stitching, pages and commit queue
  ldec_stitch u_stitch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_valid),
    .fifo_entry       (fifo_entry),
    .fifo_pop         (fifo_pop),
    .chunk_timeout    (chunk_timeout),
    .page_threshold   (page_threshold),
    .pb_write_enable  (pb_write_enable),
    .pb_write_address (pb_write_address),
    .pb_write_data    (pb_write_data),
    .queue_valid      (queue_valid),
    .queue_first_page (queue_first_page),
    .queue_desc       (queue_desc),
    .queue_pop        (queue_pop),
    .lookup_page      (lookup_page),
    .lookup_next      (lookup_next),
    .release_valid    (release_valid),
    .release_page     (release_page),
    .free_pages       (free_pages),
    .pages_low        (pages_low),
    .event_truncated  (page_truncated),
    .event_lost       (queue_lost)
  );

  ldec_page_buffer u_page_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_enable  (pb_write_enable),
    .write_address (pb_write_address),
    .write_data    (pb_write_data),
    .read_enable   (pb_read_enable),
    .read_address  (pb_read_address),
    .read_data     (pb_read_data)
  );

  ldec_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .queue_valid      (queue_valid),
    .queue_first_page (queue_first_page),
    .queue_desc       (queue_desc),
    .queue_pop        (queue_pop),
    .lookup_page      (lookup_page),
    .lookup_next      (lookup_next),
    .release_valid    (release_valid),
    .release_page     (release_page),
    .read_enable      (pb_read_enable),
    .read_address     (pb_read_address),
    .read_data        (pb_read_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_desc         (out_desc),
    .out_ready        (out_ready)
  );

  // registers and ring
  ldec_group_regs u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .group_id              (group_number),
    .reg_access            (reg_access),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .reg_hit               (reg_hit),
    .link_enable           (link_enable),
    .chunk_timeout         (chunk_timeout),
    .page_threshold        (page_threshold),
    .link_locked           (link_locked),
    .source_busy           (source_busy),
    .free_pages            (free_pages),
    .event_code_error      (event_code_error),
    .event_disparity_error (event_disparity_error),
    .event_crc_error       (event_crc_error),
    .event_truncated       (event_truncated),
    .event_lost            (event_lost),
    .event_lock_loss       (event_lock_loss),
    .event_chunk_good      (event_chunk_good),
    .page_truncated        (page_truncated),
    .queue_lost            (queue_lost)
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

  ldec_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .node_id         (node_id),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_ack      (access_ack),
    .response_data   (response_data),
    .response_status (response_status),
    .core_in_reset   (core_in_reset)
  );

  // scan insertion connects the chains
  assign scan_out = '0;

endmodule
