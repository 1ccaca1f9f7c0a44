module ldec_block_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    row_valid,
  input  logic [1023:0] row_data,
  input  logic [19:0]   row_index,
  input  logic [3:0]    row_close,
  output logic [3:0]    row_grant,
  output logic          write_enable,
  output logic [8:0]    write_address,
  output logic [255:0]  write_data,
  input  logic          release_valid,
  input  logic [3:0]    release_block,
  output logic          block_counted,
  output logic          queue_valid,
  output logic [3:0]    queue_block,
  output logic [4:0]    queue_last_row,
  input  logic          queue_pop
);

  // free pool; the first free block is registered, so a block is not opened in the cycle after
  // another was, while the register still names the block just taken
  logic [15:0] free_blocks;
  logic [3:0]  free_first;
  logic [3:0]  spare_block;
  logic        spare_valid;
  logic        allocated_q;
  logic        open_allowed;
  logic        block_allocated;

  always_comb begin
    free_first = '0;
    for (int b = 15; b >= 0; b--) begin
      if (free_blocks[b])
        free_first = 4'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_block <= '0;
      spare_valid <= 1'b0;
      allocated_q <= 1'b0;
    end else begin
      spare_block <= free_first;
      spare_valid <= |free_blocks;
      allocated_q <= block_allocated;
    end
  end

  assign open_allowed = spare_valid && !allocated_q;

  // busy control sits across the die, so it counts the allocation from this register, one cycle late
  assign block_counted = allocated_q;

  // round robin among gatherers that can write
  logic [3:0] opens;
  logic [3:0] request;
  logic [1:0] last_served;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      opens[g]   = row_index[5*g +: 5] == 5'd0;
      request[g] = row_valid[g] && (!opens[g] || open_allowed);
    end
  end

  logic [1:0] chosen;
  logic       grant_any;

  always_comb begin
    chosen    = last_served;
    grant_any = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last_served + 2'(step))]) begin
        chosen    = 2'(last_served + 2'(step));
        grant_any = 1'b1;
      end
    end
  end

  always_comb begin
    row_grant = '0;
    if (grant_any)
      row_grant[chosen] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_served <= '0;
    else if (grant_any)
      last_served <= chosen;
  end

  // block of the granted row
  logic [3:0] current_block [4];
  logic [3:0] chosen_block;

  assign chosen_block    = opens[chosen] ? spare_block : current_block[chosen];
  assign block_allocated = grant_any && opens[chosen];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++)
        current_block[g] <= '0;
    end else if (grant_any) begin
      current_block[chosen] <= chosen_block;
    end
  end

  // a block freed in this cycle is allocated from the next one on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_blocks <= '1;
    else begin
      for (int b = 0; b < 16; b++) begin
        if (release_valid && release_block == 4'(b))
          free_blocks[b] <= 1'b1;
        else if (block_allocated && spare_block == 4'(b))
          free_blocks[b] <= 1'b0;
      end
    end
  end

  // grant register; the granted gatherer holds its row through the next cycle
  logic [3:0] grant_q;
  logic [3:0] grant_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q     <= '0;
      grant_block <= '0;
    end else begin
      grant_q     <= row_grant;
      grant_block <= chosen_block;
    end
  end

  // write register
  logic         write_clk;
  logic         write_close;
  logic         grant_close;
  logic [4:0]   grant_row;
  logic [255:0] grant_data;

  always_comb begin
    grant_close = 1'b0;
    grant_row   = '0;
    grant_data  = '0;
    for (int g = 0; g < 4; g++) begin
      grant_close = grant_close | (grant_q[g] & row_close[g]);
      grant_row   = grant_row | ({5{grant_q[g]}} & row_index[5*g +: 5]);
      grant_data  = grant_data | ({256{grant_q[g]}} & row_data[256*g +: 256]);
    end
  end

  ldec_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (|grant_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= |grant_q;
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data    <= '0;
      write_close   <= 1'b0;
    end else begin
      write_address <= {grant_block, grant_row};
      write_data    <= grant_data;
      write_close   <= grant_close;
    end
  end

  // closed blocks in close order
  logic [8:0] queue_entry [16];
  logic [3:0] queue_write_pointer;
  logic [3:0] queue_read_pointer;
  logic [4:0] queue_count;
  logic       queue_push;

  assign queue_push = write_enable && write_close;

  genvar e;
  generate
    for (e = 0; e < 16; e++) begin : g_entry
      logic       entry_clk;
      logic [8:0] stored;

      ldec_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (queue_push && queue_write_pointer == 4'(e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          stored <= '0;
        else
          stored <= write_address;
      end

      assign queue_entry[e] = stored;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 4'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 4'd1;
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  assign queue_valid    = queue_count != 5'd0;
  assign queue_block    = queue_entry[queue_read_pointer][8:5];
  assign queue_last_row = queue_entry[queue_read_pointer][4:0];

endmodule
