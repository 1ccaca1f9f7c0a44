module ldec_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       aligned_valid,
  input  logic       aligned_lock_start,
  input  logic       aligned_drop,
  input  logic [9:0] aligned_symbol,
  output logic       lose_lock,
  output logic [7:0] decoded_byte,
  output logic       decoded_data,
  output logic       decoded_start,
  output logic       decoded_end,
  output logic       decoded_busy_on,
  output logic       decoded_busy_off,
  output logic       decoded_bad_control,
  output logic       decoded_code_error,
  output logic       decoded_disparity_error,
  output logic       decoded_lock_lost
);

  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_6 = 8'hDC;

  logic [5:0] code6;
  logic [3:0] code4;
  logic [6:0] six_entry;
  logic [6:0] four_entry;
  logic [4:0] x;
  logic [2:0] y;
  logic [1:0] six_legal;
  logic [1:0] four_legal;
  logic       primary7;
  logic       alternate7;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_positive;
  logic       six_negative;
  logic       four_positive;
  logic       four_negative;
  logic       k28;
  logic       k28_from_positive;
  logic       control7;
  logic [1:0] after_six;
  logic [1:0] alternate_needed;
  logic [1:0] four_fits;
  logic [1:0] column;
  logic       rd;
  logic       rd_after;
  logic       code_error;
  logic       disparity_error;
  logic       symbol_error;
  logic       control;
  logic [2:0] y_decoded;
  logic [7:0] byte_decoded;
  logic       good;
  logic [15:0] history;
  logic [1:0] error_count;
  logic       history_clk;

  // bits a to j in the order of the code tables
  assign code6 = {aligned_symbol[0], aligned_symbol[1], aligned_symbol[2], aligned_symbol[3], aligned_symbol[4], aligned_symbol[5]};
  assign code4 = {aligned_symbol[6], aligned_symbol[7], aligned_symbol[8], aligned_symbol[9]};

  // 5b/6b: {EDCBA, legal at RD-, legal at RD+}
  always_comb begin
    case (code6)
      6'b100111: six_entry = {5'd0, 2'b10};
      6'b011000: six_entry = {5'd0, 2'b01};
      6'b011101: six_entry = {5'd1, 2'b10};
      6'b100010: six_entry = {5'd1, 2'b01};
      6'b101101: six_entry = {5'd2, 2'b10};
      6'b010010: six_entry = {5'd2, 2'b01};
      6'b110001: six_entry = {5'd3, 2'b11};
      6'b110101: six_entry = {5'd4, 2'b10};
      6'b001010: six_entry = {5'd4, 2'b01};
      6'b101001: six_entry = {5'd5, 2'b11};
      6'b011001: six_entry = {5'd6, 2'b11};
      6'b111000: six_entry = {5'd7, 2'b10};
      6'b000111: six_entry = {5'd7, 2'b01};
      6'b111001: six_entry = {5'd8, 2'b10};
      6'b000110: six_entry = {5'd8, 2'b01};
      6'b100101: six_entry = {5'd9, 2'b11};
      6'b010101: six_entry = {5'd10, 2'b11};
      6'b110100: six_entry = {5'd11, 2'b11};
      6'b001101: six_entry = {5'd12, 2'b11};
      6'b101100: six_entry = {5'd13, 2'b11};
      6'b011100: six_entry = {5'd14, 2'b11};
      6'b010111: six_entry = {5'd15, 2'b10};
      6'b101000: six_entry = {5'd15, 2'b01};
      6'b011011: six_entry = {5'd16, 2'b10};
      6'b100100: six_entry = {5'd16, 2'b01};
      6'b100011: six_entry = {5'd17, 2'b11};
      6'b010011: six_entry = {5'd18, 2'b11};
      6'b110010: six_entry = {5'd19, 2'b11};
      6'b001011: six_entry = {5'd20, 2'b11};
      6'b101010: six_entry = {5'd21, 2'b11};
      6'b011010: six_entry = {5'd22, 2'b11};
      6'b111010: six_entry = {5'd23, 2'b10};
      6'b000101: six_entry = {5'd23, 2'b01};
      6'b110011: six_entry = {5'd24, 2'b10};
      6'b001100: six_entry = {5'd24, 2'b01};
      6'b100110: six_entry = {5'd25, 2'b11};
      6'b010110: six_entry = {5'd26, 2'b11};
      6'b110110: six_entry = {5'd27, 2'b10};
      6'b001001: six_entry = {5'd27, 2'b01};
      6'b001110: six_entry = {5'd28, 2'b11};
      6'b101110: six_entry = {5'd29, 2'b10};
      6'b010001: six_entry = {5'd29, 2'b01};
      6'b011110: six_entry = {5'd30, 2'b10};
      6'b100001: six_entry = {5'd30, 2'b01};
      6'b101011: six_entry = {5'd31, 2'b10};
      6'b010100: six_entry = {5'd31, 2'b01};
      6'b001111: six_entry = {5'd28, 2'b10};
      6'b110000: six_entry = {5'd28, 2'b01};
      default:   six_entry = {5'd0, 2'b00};
    endcase
  end

  // 3b/4b: {HGF, legal at RD-, legal at RD+, primary x.7, alternate x.7}
  always_comb begin
    case (code4)
      4'b1011: four_entry = {3'd0, 2'b10, 2'b00};
      4'b0100: four_entry = {3'd0, 2'b01, 2'b00};
      4'b1001: four_entry = {3'd1, 2'b11, 2'b00};
      4'b0101: four_entry = {3'd2, 2'b11, 2'b00};
      4'b1100: four_entry = {3'd3, 2'b10, 2'b00};
      4'b0011: four_entry = {3'd3, 2'b01, 2'b00};
      4'b1101: four_entry = {3'd4, 2'b10, 2'b00};
      4'b0010: four_entry = {3'd4, 2'b01, 2'b00};
      4'b1010: four_entry = {3'd5, 2'b11, 2'b00};
      4'b0110: four_entry = {3'd6, 2'b11, 2'b00};
      4'b1110: four_entry = {3'd7, 2'b10, 2'b10};
      4'b0001: four_entry = {3'd7, 2'b01, 2'b10};
      4'b0111: four_entry = {3'd7, 2'b10, 2'b01};
      4'b1000: four_entry = {3'd7, 2'b01, 2'b01};
      default: four_entry = {3'd0, 2'b00, 2'b00};
    endcase
  end

  assign x = six_entry[6:2];
  assign six_legal = {six_entry[0], six_entry[1]};
  assign y = four_entry[6:4];
  assign four_legal = {four_entry[2], four_entry[3]};
  assign primary7 = four_entry[1];
  assign alternate7 = four_entry[0];

  // sub-block disparity
  always_comb begin
    six_ones = '0;
    for (int i = 0; i < 6; i++)
      six_ones = six_ones + 3'(code6[i]);
    four_ones = '0;
    for (int i = 0; i < 4; i++)
      four_ones = four_ones + 3'(code4[i]);
  end

  assign six_positive = six_ones > 3'd3 || code6 == 6'b000111;
  assign six_negative = six_ones < 3'd3 || code6 == 6'b111000;
  assign four_positive = four_ones > 3'd2 || code4 == 4'b0011;
  assign four_negative = four_ones < 3'd2 || code4 == 4'b1100;

  // column check, index 0 for a start at RD- and 1 for RD+
  assign k28 = code6 == 6'b001111 || code6 == 6'b110000;
  assign k28_from_positive = code6 == 6'b110000;
  assign control7 = !k28 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);
  assign after_six[0] = six_positive;
  assign after_six[1] = !six_negative;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (after_six[r])
        alternate_needed[r] = x == 5'd11 || x == 5'd13 || x == 5'd14;
      else
        alternate_needed[r] = x == 5'd17 || x == 5'd18 || x == 5'd20;
      if (k28)
        four_fits[r] = !primary7;
      else if (primary7)
        four_fits[r] = !alternate_needed[r];
      else if (alternate7)
        four_fits[r] = alternate_needed[r] || control7;
      else
        four_fits[r] = 1'b1;
      column[r] = six_legal[r] && four_legal[after_six[r]] && four_fits[r];
    end
  end

  assign code_error = !column[0] && !column[1];
  assign disparity_error = !code_error && !column[rd];
  assign symbol_error = code_error || disparity_error;
  assign rd_after = four_positive || (!four_negative && after_six[rd]);

  // character
  assign control = k28 || (control7 && alternate7);

  always_comb begin
    y_decoded = y;
    // after 110000 the neutral control codes of x.1, x.2, x.5 and x.6 are inverted
    if (k28_from_positive && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6))
      y_decoded = 3'd7 - y;
  end

  assign byte_decoded = {y_decoded, x};
  assign good = aligned_valid && !symbol_error;

  // error history of the last 16 symbols
  assign lose_lock = aligned_valid && symbol_error && !history[15] && error_count == 2'd3;

  ldec_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (aligned_valid || aligned_lock_start),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n)
      history <= '0;
    else if (aligned_lock_start)
      history <= '0;
    else
      history <= {history[14:0], symbol_error};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      rd <= 1'b0;
    end else if (aligned_lock_start) begin
      error_count <= '0;
      // RD+ after the negative form of the comma, whose bit a is 0
      rd <= !aligned_symbol[0];
    end else if (aligned_valid) begin
      if (symbol_error && !history[15])
        error_count <= error_count + 2'd1;
      else if (!symbol_error && history[15])
        error_count <= error_count - 2'd1;
      rd <= rd_after;
    end
  end

  // decoded symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_byte <= '0;
      decoded_data <= 1'b0;
      decoded_start <= 1'b0;
      decoded_end <= 1'b0;
      decoded_busy_on <= 1'b0;
      decoded_busy_off <= 1'b0;
      decoded_bad_control <= 1'b0;
      decoded_code_error <= 1'b0;
      decoded_disparity_error <= 1'b0;
      decoded_lock_lost <= 1'b0;
    end else begin
      decoded_byte <= byte_decoded;
      decoded_data <= good && !control;
      decoded_start <= good && control && byte_decoded == K28_1;
      decoded_end <= good && control && byte_decoded == K28_6;
      decoded_busy_on <= good && control && byte_decoded == K28_2;
      decoded_busy_off <= good && control && byte_decoded == K28_3;
      decoded_bad_control <= good && control && byte_decoded != K28_1 && byte_decoded != K28_2 && byte_decoded != K28_3 && byte_decoded != K28_5 && byte_decoded != K28_6;
      decoded_code_error <= aligned_valid && code_error;
      decoded_disparity_error <= aligned_valid && disparity_error;
      decoded_lock_lost <= lose_lock || aligned_drop;
    end
  end

endmodule
