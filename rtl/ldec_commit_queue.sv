module ldec_commit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [23:0] push_entry,

  output logic        head_valid,
  output logic [23:0] head_entry,
  input  logic        pop,

  input  logic [2:0]  reserve_count,
  input  logic        unreserved_take,
  output logic [6:0]  unreserved
);

  // 69 entries behind the head register make the 70 that the accounting allows
  localparam int DEPTH = 69;
  localparam logic [6:0] ENTRIES = 7'd70;
  localparam logic [6:0] LAST = 7'(DEPTH - 1);

  logic [DEPTH-1:0] read_select;
  logic [23:0] oldest;
  logic [6:0]  write_pointer;
  logic [6:0]  count;
  logic [23:0] entry [DEPTH];
  logic        head_free;
  logic        array_pop;
  logic        array_push;
  logic        head_clk;
  logic        head_load;

  assign head_free = !head_valid || pop;
  assign array_pop = head_free && (count != 7'd0);
  assign array_push = push && !(head_free && (count == 7'd0));
  assign head_load = array_pop || (head_free && push);

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (array_pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (array_push)
        write_pointer <= (write_pointer == LAST) ? 7'd0 : write_pointer + 7'd1;
      count <= count + 7'(array_push) - 7'(array_pop);
      if (head_free)
        head_valid <= array_pop || push;
    end
  end

  // head register
  ldec_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n)
      head_entry <= '0;
    else
      head_entry <= array_pop ? oldest : push_entry;
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [23:0] stored;

    ldec_clock_gate u_gate (
      .clk       (clk),
      .enable    (array_push && (write_pointer == 7'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  // the read pointer is one-hot, so the oldest entry is an and-or of all entries
  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++)
      oldest = oldest | ({24{read_select[i]}} & entry[i]);
  end

  // entries neither queued nor reserved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unreserved <= ENTRIES;
    else
      unreserved <= unreserved - 7'(reserve_count) - 7'(unreserved_take) + 7'(pop && head_valid);
  end

  // before the first reset the state is random, so the check starts once a reset has been applied
  logic reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n && array_push)
      assert (count != 7'(DEPTH))
        else $error("ldec_commit_queue: push into a full queue");
  end

endmodule
