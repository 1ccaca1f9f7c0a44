module ldec_host_output #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         queue_valid,
  input  logic [3:0]   queue_block,
  input  logic [4:0]   queue_last_row,
  output logic         queue_pop,
  output logic         read_enable,
  output logic [8:0]   read_address,
  input  logic [255:0] read_data,
  output logic         release_valid,
  output logic [3:0]   release_block,
  output logic [255:0] host_data,
  output logic         host_valid,
  output logic         host_last,
  input  logic         host_ready,
  output logic         block_sent,
  output logic         host_stall
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS  = $clog2(DEPTH + 1);

  logic                    address_valid;
  logic                    sram_valid;
  logic                    sram_read;
  logic                    sram_last;
  logic                    capture_valid;
  logic                    capture_zero;
  logic                    capture_last;
  logic [255:0]            capture_data;
  logic [255:0]            entry_data [DEPTH];
  logic [DEPTH-1:0]        entry_last;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;

  // registered host handshake
  logic ready_q;
  logic valid_q;
  logic last_q;
  logic offer_q;
  logic popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      ready_q <= host_ready;
      valid_q <= host_valid;
      last_q  <= host_last;
    end
  end

  // the output register loaded the offered entry at the previous edge, which leaves the queue now
  assign popped = (ready_q || !valid_q) && offer_q;

  // free rows in the address, sram, capture and queue stages; a popped row frees its row at once
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue_allowed;

  assign issue_allowed = credits != '0 || popped;

  // row sequence
  logic       block_active;
  logic [3:0] active_block;
  logic [4:0] next_row;
  logic [4:0] active_last_row;
  logic       issue;
  logic [3:0] source_block;
  logic [4:0] source_row;
  logic [4:0] source_last_row;

  assign issue           = issue_allowed && (block_active || queue_valid);
  assign queue_pop       = issue && !block_active;
  assign source_block    = block_active ? active_block : queue_block;
  assign source_row      = block_active ? next_row : 5'd0;
  assign source_last_row = block_active ? active_last_row : queue_last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(DEPTH);
    else
      credits <= credits + CREDIT_BITS'(popped) - CREDIT_BITS'(issue);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active    <= 1'b0;
      active_block    <= '0;
      next_row        <= '0;
      active_last_row <= '0;
    end else if (issue) begin
      block_active    <= source_row != 5'd31;
      active_block    <= source_block;
      next_row        <= source_row + 5'd1;
      active_last_row <= source_last_row;
    end
  end

  // address register; rows past the last written one are not read
  logic       address_last;
  logic [3:0] address_block;
  logic [4:0] address_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_enable   <= 1'b0;
      release_valid <= 1'b0;
      address_last  <= 1'b0;
      address_block <= '0;
      address_row   <= '0;
    end else begin
      address_valid <= issue;
      read_enable   <= issue && source_row <= source_last_row;
      release_valid <= issue && source_row == source_last_row;
      address_last  <= source_row == 5'd31;
      if (issue) begin
        address_block <= source_block;
        address_row   <= source_row;
      end
    end
  end

  assign read_address  = {address_block, address_row};
  assign release_block = address_block;

  // sram access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_read  <= 1'b0;
      sram_last  <= 1'b0;
    end else begin
      sram_valid <= address_valid;
      sram_read  <= read_enable;
      sram_last  <= address_last;
    end
  end

  // capture straight from the sram pins
  logic capture_clk;

  ldec_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (sram_read),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      capture_data <= '0;
    else
      capture_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_zero  <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      capture_valid <= sram_valid;
      capture_zero  <= !sram_read;
      capture_last  <= sram_last;
    end
  end

  // row queue; rows that were not read are written as zeros
  genvar k;
  generate
    for (k = 0; k < DEPTH; k++) begin : g_entry
      logic         entry_clk;
      logic [255:0] stored_data;
      logic         stored_last;

      ldec_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (capture_valid && tail == POINTER_BITS'(k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_data <= '0;
          stored_last <= 1'b0;
        end else begin
          stored_data <= capture_zero ? 256'd0 : capture_data;
          stored_last <= capture_last;
        end
      end

      assign entry_data[k] = stored_data;
      assign entry_last[k] = stored_last;
    end
  endgenerate

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1))
      advance = '0;
    else
      advance = pointer + POINTER_BITS'(1);
  endfunction

  // entry offered to the output register, chosen from flops only
  logic [POINTER_BITS-1:0] offered;
  logic                    offer;

  assign offered = popped ? advance(head) : head;
  assign offer   = count > (POINTER_BITS+1)'(popped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      offer_q <= 1'b0;
    end else begin
      if (capture_valid)
        tail <= advance(tail);
      head    <= offered;
      count   <= count + (POINTER_BITS+1)'(capture_valid) - (POINTER_BITS+1)'(popped);
      offer_q <= offer;
    end
  end

  // output register; host_ready only selects between hold and load
  logic output_load;
  logic output_clk;

  assign output_load = host_ready || !host_valid;

  ldec_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      host_data  <= '0;
      host_last  <= 1'b0;
    end else begin
      host_valid <= offer;
      host_data  <= entry_data[offered];
      host_last  <= entry_last[offered];
    end
  end

  // counter events
  assign block_sent = ready_q && valid_q && last_q;
  assign host_stall = valid_q && !ready_q;

endmodule
