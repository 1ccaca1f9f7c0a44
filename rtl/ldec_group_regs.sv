module ldec_group_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  group_id,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_hit,

  output logic [5:0]  link_enable,
  output logic [15:0] chunk_timeout,
  output logic [6:0]  page_threshold,

  input  logic [5:0]  link_locked,
  input  logic [5:0]  source_busy,
  input  logic [6:0]  free_pages,

  input  logic [5:0]  event_code_error,
  input  logic [5:0]  event_disparity_error,
  input  logic [5:0]  event_crc_error,
  input  logic [5:0]  event_truncated,
  input  logic [5:0]  event_lost,
  input  logic [5:0]  event_lock_loss,
  input  logic [5:0]  event_chunk_good,
  input  logic [5:0]  page_truncated,
  input  logic [5:0]  queue_lost
);

  localparam int LINKS = 6;
  localparam int COUNTERS = 7;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LINK_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_CHUNK_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDRESS_PAGE_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;

  logic        write_access;
  logic        counter_address;
  logic [2:0]  counter_link;
  logic [2:0]  counter_index;
  logic [15:0] counter [LINKS][COUNTERS];

  assign write_access = reg_access && reg_write;

  // configuration
  logic link_enable_clk;
  logic chunk_timeout_clk;
  logic page_threshold_clk;

  ldec_clock_gate u_link_enable_gate (
    .clk       (clk),
    .enable    (write_access && (reg_address == ADDRESS_LINK_ENABLE)),
    .scan_en   (scan_en),
    .gated_clk (link_enable_clk)
  );

  always_ff @(posedge link_enable_clk or negedge rst_n) begin
    if (!rst_n)
      link_enable <= 6'h3F;
    else
      link_enable <= reg_write_data[5:0];
  end

  ldec_clock_gate u_chunk_timeout_gate (
    .clk       (clk),
    .enable    (write_access && (reg_address == ADDRESS_CHUNK_TIMEOUT)),
    .scan_en   (scan_en),
    .gated_clk (chunk_timeout_clk)
  );

  always_ff @(posedge chunk_timeout_clk or negedge rst_n) begin
    if (!rst_n)
      chunk_timeout <= 16'd512;
    else
      chunk_timeout <= reg_write_data[15:0];
  end

  ldec_clock_gate u_page_threshold_gate (
    .clk       (clk),
    .enable    (write_access && (reg_address == ADDRESS_PAGE_THRESHOLD)),
    .scan_en   (scan_en),
    .gated_clk (page_threshold_clk)
  );

  always_ff @(posedge page_threshold_clk or negedge rst_n) begin
    if (!rst_n)
      page_threshold <= 7'd16;
    else
      page_threshold <= reg_write_data[6:0];
  end

  // error counters
  // truncations and lost chunks have two sources and can step by two, and a clear
  // in the cycle of an event leaves that cycle's count
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic [1:0] increment [COUNTERS];

    assign increment[0] = {1'b0, event_code_error[k]};
    assign increment[1] = {1'b0, event_disparity_error[k]};
    assign increment[2] = {1'b0, event_crc_error[k]};
    assign increment[3] = 2'(event_truncated[k]) + 2'(page_truncated[k]);
    assign increment[4] = 2'(event_lost[k]) + 2'(queue_lost[k]);
    assign increment[5] = {1'b0, event_lock_loss[k]};
    assign increment[6] = {1'b0, event_chunk_good[k]};

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      logic        clear;
      logic        counter_clk;
      logic [16:0] sum;
      logic [15:0] value;

      assign clear = write_access && (reg_address == ADDRESS_COUNTERS + 8'(8 * k + c));
      assign sum = {1'b0, value} + {15'd0, increment[c]};

      ldec_clock_gate u_gate (
        .clk       (clk),
        .enable    (clear || (increment[c] != 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else if (clear)
          value <= {14'd0, increment[c]};
        else if (sum[16])
          value <= 16'hFFFF;
        else
          value <= sum[15:0];
      end

      assign counter[k][c] = value;
    end
  end

  // read
  assign counter_address = (reg_address[7:6] == 2'b00) && (reg_address[5:4] != 2'b00) && (reg_address[2:0] != 3'd7);
  assign counter_link = reg_address[5:3] - 3'd2;
  assign counter_index = reg_address[2:0];

  always_comb begin
    reg_hit = 1'b1;
    reg_read_data = '0;
    case (reg_address)
      ADDRESS_ID: reg_read_data = {24'h4C4401, 6'd0, group_id};
      ADDRESS_LINK_ENABLE: reg_read_data = {26'd0, link_enable};
      ADDRESS_CHUNK_TIMEOUT: reg_read_data = {16'd0, chunk_timeout};
      ADDRESS_PAGE_THRESHOLD: reg_read_data = {25'd0, page_threshold};
      ADDRESS_STATUS: reg_read_data = {9'd0, free_pages, 2'd0, source_busy, 2'd0, link_locked};
      default: begin
        reg_hit = counter_address;
        if (counter_address)
          reg_read_data = {16'd0, counter[counter_link][counter_index]};
      end
    endcase
  end

endmodule
