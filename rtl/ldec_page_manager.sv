module ldec_page_manager (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       allocate,
  output logic [5:0] free_head,
  output logic       free_empty,

  input  logic       link_valid,
  input  logic [5:0] link_page,
  input  logic [5:0] link_next,

  input  logic [5:0] lookup_page,
  output logic [5:0] lookup_next,

  input  logic       release_valid,
  input  logic [5:0] release_page,

  input  logic [6:0] page_threshold,
  output logic [6:0] free_pages,
  output logic       pages_low
);

  logic [5:0] read_pointer;
  logic [5:0] second_pointer;
  logic [5:0] write_pointer;
  logic [6:0] count;
  logic [5:0] free_entry [64];
  logic [5:0] next_entry [64];
  logic [5:0] second;

  assign free_empty = count == 7'd0;
  assign free_pages = count;
  assign second = free_entry[second_pointer];
  assign lookup_next = next_entry[lookup_page];

  // free list pointers and head
  // the head is a copy of the oldest entry, so an allocation reads a flop; a page
  // released into an empty list goes straight to the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      second_pointer <= 6'd1;
      write_pointer <= 6'd0;
      count <= 7'd64;
      free_head <= 6'd0;
    end else begin
      if (allocate) begin
        read_pointer <= read_pointer + 6'd1;
        second_pointer <= second_pointer + 6'd1;
      end
      if (release_valid)
        write_pointer <= write_pointer + 6'd1;
      count <= count - 7'(allocate) + 7'(release_valid);

      if (allocate && (count != 7'd1))
        free_head <= second;
      else if ((allocate || free_empty) && release_valid)
        free_head <= release_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pages_low <= 1'b0;
    else
      pages_low <= count < page_threshold;
  end

  // free list entries, filled with every page at reset
  for (genvar i = 0; i < 64; i++) begin : g_free
    logic       entry_clk;

    ldec_clock_gate u_gate (
      .clk       (clk),
      .enable    (release_valid && (write_pointer == 6'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [5:0] stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        stored <= 6'(i);
      else
        stored <= release_page;
    end

    assign free_entry[i] = stored;
  end

  // next pointers
  for (genvar i = 0; i < 64; i++) begin : g_next
    logic       entry_clk;

    ldec_clock_gate u_gate (
      .clk       (clk),
      .enable    (link_valid && (link_page == 6'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [5:0] stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= link_next;
    end

    assign next_entry[i] = stored;
  end

  // before the first reset the state is random, so the check starts once a reset has been applied
  logic reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && allocate)
      assert (count != 7'd0)
        else $error("ldec_page_manager: allocation from an empty free list");
    if (reset_seen && rst_n && release_valid)
      assert (count != 7'd64)
        else $error("ldec_page_manager: release into a full free list");
  end

endmodule
