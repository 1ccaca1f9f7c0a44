module ldec_aligner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       symbol_valid,
  input  logic [9:0] symbol,
  input  logic       lose_lock,
  output logic       locked,
  output logic       aligned_valid,
  output logic       aligned_lock_start,
  output logic       aligned_drop,
  output logic [9:0] aligned_symbol
);

  localparam logic [9:0] COMMA_POSITIVE_FORM = 10'h283;
  localparam logic [9:0] COMMA_NEGATIVE_FORM = 10'h17C;

  logic        word;
  logic        previous_clk;
  logic [9:0]  previous;
  logic [19:0] window;
  logic [9:0]  hit;
  logic        double_hit;
  logic [9:0]  first_hit;
  logic [9:0]  last_hit;
  logic        any_hit;
  logic        same_offset;
  logic [9:0]  selected;
  logic        lock_now;
  logic        locked_next;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        offset_load;
  logic        offset_clk;
  logic [9:0]  offset;

  assign word = symbol_valid && enable;

  // window of the previous and the present word, earliest bit at 0
  ldec_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (symbol_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n)
      previous <= '0;
    else
      previous <= symbol;
  end

  assign window = {symbol, previous};

  // comma search at every offset
  always_comb begin
    for (int k = 0; k < 10; k++)
      hit[k] = window[k +: 10] == COMMA_POSITIVE_FORM || window[k +: 10] == COMMA_NEGATIVE_FORM;
  end

  // two commas can share one bit (offsets 0 and 9), and they are counted in line order
  assign double_hit = hit[0] && hit[9];
  assign first_hit = {hit[9] && !double_hit, hit[8:0]};
  assign last_hit = {hit[9], hit[8:1], hit[0] && !double_hit};
  assign any_hit = |hit;
  assign same_offset = |(first_hit & offset);

  // offset held one-hot
  always_comb begin
    selected = '0;
    for (int k = 0; k < 10; k++)
      selected = selected | (window[k +: 10] & {10{offset[k]}});
  end

  // lock state
  assign lock_now = word && !locked && same_offset && count == 2'd2;

  always_comb begin
    locked_next = locked;
    count_next = count;
    offset_load = 1'b0;
    if (!enable) begin
      locked_next = 1'b0;
      count_next = 2'd0;
    end else if (locked) begin
      // lock is lost on the word before this one, so this word is searched as if unlocked
      if (lose_lock) begin
        locked_next = 1'b0;
        count_next = {1'b0, word && any_hit};
        offset_load = word && any_hit;
      end
    end else if (word && any_hit) begin
      if (lock_now) begin
        locked_next = 1'b1;
        count_next = 2'd0;
      end else if (same_offset && count != 2'd0 && !double_hit) begin
        count_next = count + 2'd1;
      end else begin
        count_next = 2'd1;
        offset_load = 1'b1;
      end
    end
  end

  ldec_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n)
      offset <= '0;
    else
      offset <= last_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      count <= '0;
    end else begin
      locked <= locked_next;
      count <= count_next;
    end
  end

  // aligned symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_symbol <= '0;
      aligned_valid <= 1'b0;
      aligned_lock_start <= 1'b0;
      aligned_drop <= 1'b0;
    end else begin
      aligned_symbol <= selected;
      aligned_valid <= word && locked && !lose_lock;
      aligned_lock_start <= lock_now;
      aligned_drop <= !enable && locked && !lose_lock;
    end
  end

endmodule
