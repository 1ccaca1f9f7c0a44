module ldec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_ack,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_status,
  input  logic        core_in_reset
);

  localparam int FRAME_BYTES = 7;

  localparam logic [3:0] STATUS_NO_RESPONSE = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    DISCARD,
    DECIDE,
    REQUEST,
    RELEASE,
    SEND
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic [7:0]  frame [FRAME_BYTES];
  logic [7:0]  in_data;
  logic        in_frame;
  logic        in_frame_previous;
  logic        frame_start;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        addressed;
  logic        shift;
  logic        set_no_response;
  logic        take_response;

  // input registers
  // the mark flops leave reset high, and a frame already running at reset release
  // then shows no rising edge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data <= '0;
      in_frame <= 1'b1;
      in_frame_previous <= 1'b1;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
      in_frame_previous <= in_frame;
    end
  end

  assign frame_start = in_frame && !in_frame_previous;

  ldec_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (access_ack),
    .sync_out (ack_sync)
  );

  ldec_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  assign addressed = (frame[1] == {5'd0, node_id}) && (frame[0][7:4] == 4'd0);

  // frame control
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      count <= '0;
      access_req <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= RECEIVE;
            count <= 3'd1;
          end
        end

        RECEIVE: begin
          if (in_frame && (count == 3'(FRAME_BYTES)))
            state <= DISCARD;
          else if (in_frame)
            count <= count + 3'd1;
          else if (count == 3'(FRAME_BYTES))
            state <= DECIDE;
          else
            state <= IDLE;
        end

        DISCARD: begin
          if (!in_frame)
            state <= IDLE;
        end

        // a handshake left open by a ring reset must close before the next one
        DECIDE: begin
          count <= '0;
          if (!addressed || core_reset_sync) begin
            state <= SEND;
          end else if (!ack_sync) begin
            state <= REQUEST;
            access_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_sync || core_reset_sync) begin
            state <= RELEASE;
            access_req <= 1'b0;
          end
        end

        RELEASE: begin
          if (!ack_sync)
            state <= SEND;
        end

        SEND: begin
          ring_out_frame <= 1'b1;
          ring_out_data <= frame[0];
          count <= count + 3'd1;
          if (count == 3'(FRAME_BYTES - 1))
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame buffer
  assign shift = ((state == IDLE) && frame_start) || ((state == RECEIVE) && in_frame) || (state == SEND);
  assign set_no_response = ((state == DECIDE) && addressed && core_reset_sync) || ((state == REQUEST) && !ack_sync && core_reset_sync);
  assign take_response = (state == REQUEST) && ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < FRAME_BYTES; i++)
        frame[i] <= '0;
    end else if (shift) begin
      for (int i = 0; i < FRAME_BYTES - 1; i++)
        frame[i] <= frame[i + 1];
      frame[FRAME_BYTES - 1] <= in_data;
    end else if (set_no_response) begin
      frame[0][7:4] <= STATUS_NO_RESPONSE;
    end else if (take_response) begin
      frame[0][7:4] <= {2'b00, response_status};
      if (!access_write) begin
        frame[3] <= response_data[7:0];
        frame[4] <= response_data[15:8];
        frame[5] <= response_data[23:16];
        frame[6] <= response_data[31:24];
      end
    end
  end

  // held request, no reset so that a ring reset cannot change a command in flight
  always_ff @(posedge ring_clk) begin
    if ((state == DECIDE) && addressed && !core_reset_sync && !ack_sync) begin
      access_write <= frame[0][0];
      access_address <= frame[2];
      access_data <= {frame[6], frame[5], frame[4], frame[3]};
    end
  end

endmodule
