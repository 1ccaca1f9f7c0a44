module ldec_stitch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  fifo_valid,
  input  logic [71:0] fifo_entry,
  output logic [5:0]  fifo_pop,

  input  logic [15:0] chunk_timeout,
  input  logic [6:0]  page_threshold,

  output logic        pb_write_enable,
  output logic [8:0]  pb_write_address,
  output logic [63:0] pb_write_data,

  output logic        queue_valid,
  output logic [5:0]  queue_first_page,
  output logic [23:0] queue_desc,
  input  logic        queue_pop,

  input  logic [5:0]  lookup_page,
  output logic [5:0]  lookup_next,

  input  logic        release_valid,
  input  logic [5:0]  release_page,

  output logic [6:0]  free_pages,
  output logic        pages_low,
  output logic [5:0]  event_truncated,
  output logic [5:0]  event_lost
);

  localparam int LINKS = 6;

  logic [LINKS-1:0] reserve_request;
  logic [LINKS-1:0] reserve_granted;
  logic [LINKS-1:0] lost;
  logic [LINKS-1:0] write_request;
  logic [LINKS-1:0] grant;
  logic [LINKS-1:0] write_valid;
  logic [LINKS-1:0] allocate;
  logic [LINKS-1:0] link_valid;
  logic [LINKS-1:0] commit;
  logic [LINKS-1:0] commit_final;
  logic [LINKS-1:0] truncate;
  logic [8:0]       write_address [LINKS];
  logic [63:0]      write_data [LINKS];
  logic [5:0]       link_page [LINKS];
  logic [5:0]       commit_first_page [LINKS];
  logic [17:0]      commit_desc [LINKS];

  logic             free_empty;
  logic [5:0]       free_head;
  logic [6:0]       unreserved;
  logic             entry_free;
  logic [2:0]       reserve_count;

  logic             grant_write;
  logic             grant_allocate;
  logic             grant_link;
  logic             grant_commit;
  logic             grant_final;
  logic [8:0]       grant_address;
  logic [63:0]      grant_data;
  logic [5:0]       grant_link_page;
  logic [5:0]       grant_first_page;
  logic [17:0]      grant_desc;

  logic             write_clk;
  logic             commit_clk;
  logic             commit_valid;
  logic [23:0]      commit_entry;
  logic [23:0]      head_entry;

  assign entry_free = unreserved != 7'd0;

  // channels
  for (genvar k = 0; k < LINKS; k++) begin : g_channel
    ldec_stitch_channel #(
      .LINK (3'(k))
    ) u_channel (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .fifo_valid        (fifo_valid[k]),
      .fifo_entry        (fifo_entry[12 * k +: 12]),
      .fifo_pop          (fifo_pop[k]),
      .chunk_timeout     (chunk_timeout),
      .reserve_request   (reserve_request[k]),
      .reserve_granted   (reserve_granted[k]),
      .lost              (lost[k]),
      .entry_free        (entry_free),
      .write_request     (write_request[k]),
      .grant             (grant[k]),
      .free_empty        (free_empty),
      .free_head         (free_head),
      .write_valid       (write_valid[k]),
      .write_address     (write_address[k]),
      .write_data        (write_data[k]),
      .allocate          (allocate[k]),
      .link_valid        (link_valid[k]),
      .link_page         (link_page[k]),
      .commit            (commit[k]),
      .commit_final      (commit_final[k]),
      .commit_first_page (commit_first_page[k]),
      .commit_desc       (commit_desc[k]),
      .truncate          (truncate[k])
    );
  end

  // queue entry reservations
  // link 0 first; one unreserved entry is always left for a non-final commit granted
  // in the same cycle. A refusal refuses every later link too, so the count of earlier
  // requests stands in for the count of earlier reservations.
  always_comb begin
    logic [2:0] ahead;
    ahead = 3'd0;
    reserve_count = 3'd0;
    for (int k = 0; k < LINKS; k++) begin
      reserve_granted[k] = {1'b0, unreserved} >= ({5'd0, ahead} + 8'd2);
      ahead = ahead + 3'(reserve_request[k]);
      reserve_count = reserve_count + 3'(reserve_request[k] && reserve_granted[k]);
    end
  end

  // write arbiter
  ldec_write_arbiter #(
    .REQUESTERS (LINKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_request),
    .grant   (grant)
  );

  // granted channel
  always_comb begin
    grant_write = 1'b0;
    grant_allocate = 1'b0;
    grant_link = 1'b0;
    grant_commit = 1'b0;
    grant_final = 1'b0;
    grant_address = '0;
    grant_data = '0;
    grant_link_page = '0;
    grant_first_page = '0;
    grant_desc = '0;
    for (int k = 0; k < LINKS; k++) begin
      grant_write = grant_write || (grant[k] && write_valid[k]);
      grant_allocate = grant_allocate || (grant[k] && allocate[k]);
      grant_link = grant_link || (grant[k] && link_valid[k]);
      grant_commit = grant_commit || (grant[k] && commit[k]);
      grant_final = grant_final || (grant[k] && commit_final[k]);
      grant_address = grant_address | ({9{grant[k]}} & write_address[k]);
      grant_data = grant_data | ({64{grant[k]}} & write_data[k]);
      grant_link_page = grant_link_page | ({6{grant[k]}} & link_page[k]);
      grant_first_page = grant_first_page | ({6{grant[k]}} & commit_first_page[k]);
      grant_desc = grant_desc | ({18{grant[k]}} & commit_desc[k]);
    end
  end

  // page buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pb_write_enable <= 1'b0;
    else
      pb_write_enable <= grant_write;
  end

  ldec_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (grant_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_write_address <= '0;
      pb_write_data <= '0;
    end else begin
      pb_write_address <= grant_address;
      pb_write_data <= grant_data;
    end
  end

  // commit register, pushed into the queue a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= grant_commit;
  end

  ldec_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (grant_commit),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n)
      commit_entry <= '0;
    else
      commit_entry <= {grant_first_page, grant_desc};
  end

  // pages
  ldec_page_manager u_page_manager (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (grant_allocate),
    .free_head      (free_head),
    .free_empty     (free_empty),
    .link_valid     (grant_link),
    .link_page      (grant_link_page),
    .link_next      (free_head),
    .lookup_page    (lookup_page),
    .lookup_next    (lookup_next),
    .release_valid  (release_valid),
    .release_page   (release_page),
    .page_threshold (page_threshold),
    .free_pages     (free_pages),
    .pages_low      (pages_low)
  );

  // committed subchunks
  ldec_commit_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (commit_valid),
    .push_entry      (commit_entry),
    .head_valid      (queue_valid),
    .head_entry      (head_entry),
    .pop             (queue_pop),
    .reserve_count   (reserve_count),
    .unreserved_take (grant_commit && !grant_final),
    .unreserved      (unreserved)
  );

  assign queue_first_page = head_entry[23:18];
  assign queue_desc = {6'd0, head_entry[17:0]};

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_truncated <= '0;
      event_lost <= '0;
    end else begin
      event_truncated <= grant & truncate;
      event_lost <= lost;
    end
  end

endmodule
