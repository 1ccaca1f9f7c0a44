module ldec_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 24;
  localparam int GROUPS = 4;

  // per-link circular stores; Verilator copies a queue held in an array on every push
  localparam int SYMBOL_SLOTS = 8192;
  localparam int BYTE_SLOTS = 32768;
  localparam int CHUNK_SLOTS = 2048;
  localparam int REQUEST_SLOTS = 256;
  localparam logic [10:0] PAUSE_MARK = 11'h400;
  localparam logic [10:0] PAUSE_DISPARITY = 11'h200;
  localparam logic [23:0] SLIP_MARK = 24'h80_0000;

  localparam int REQUEST_CHUNK = 0;
  localparam int REQUEST_IDLES = 1;
  localparam int REQUEST_SYMBOL = 2;
  localparam int REQUEST_CODE_ERRORS = 3;
  localparam int REQUEST_REALIGN = 4;

  // ways to bring a link back into lock after four code errors
  localparam int REALIGN_RESTART = 0;
  localparam int REALIGN_SHARED_BIT = 1;
  localparam int REALIGN_HISTORY = 2;

  // control characters (byte value, sent with the control flag)
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_6 = 8'hDC;
  localparam logic [7:0] K28_7 = 8'hFC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  // what a sent chunk must turn into at the host
  localparam int KIND_GOOD = 0;
  localparam int KIND_CRC = 1;
  localparam int KIND_CUT = 2;
  localparam int KIND_CUT_DISPARITY = 3;
  localparam int KIND_CUT_ANY = 4;

  // errors injected by the link sources
  localparam int ERROR_NONE = 0;
  localparam int ERROR_CODE = 1;
  localparam int ERROR_DISPARITY = 2;
  localparam int ERROR_CRC = 3;
  localparam int ERROR_START = 4;
  localparam int ERROR_CONTROL = 5;
  localparam int ERROR_OUTSIDE = 6;
  localparam int ERROR_LOCK = 7;
  localparam int ERROR_DISABLE = 8;
  localparam int ERROR_UNSEEN = 9;
  localparam int ERROR_DISPARITY_PAIR = 10;

  // link counters (group register 0x10 + 8 link + counter)
  localparam int COUNT_CODE = 0;
  localparam int COUNT_DISPARITY = 1;
  localparam int COUNT_CRC = 2;
  localparam int COUNT_TRUNCATED = 3;
  localparam int COUNT_LOST = 4;
  localparam int COUNT_LOCK = 5;
  localparam int COUNT_CHUNKS = 6;

  localparam int VALID_ALWAYS = 0;
  localparam int VALID_RATE = 1;
  localparam int VALID_RANDOM = 2;
  localparam int VALID_BURSTS = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // ports
  logic         clk;
  logic         rst_n;
  logic [239:0] link_symbol;
  logic [23:0]  link_valid;
  logic [23:0]  link_busy;
  logic [255:0] host_data;
  logic         host_valid;
  logic         host_last;
  logic         host_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [24:0]  scan_out;

  ldec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_symbol    (link_symbol),
    .link_valid     (link_valid),
    .link_busy      (link_busy),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (host_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // run selection
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.51;
  int failures;
  longint cycle_count;
  longint ring_cycle_count;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle_count, message);
    if (failures >= 25) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // pseudo-random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // 8b/10b tables, RD- forms, bit 0 is bit a (or f)
  logic [5:0] code6 [32];
  logic [3:0] code4 [8];
  logic [3:0] control4 [8];
  logic [5:0] control6_k28;
  logic [3:0] alternate7;
  bit         column_valid [2][1024];

  function automatic logic [5:0] abcdei(input logic [5:0] written);
    logic [5:0] value;
    for (int i = 0; i < 6; i++)
      value[i] = written[5 - i];
    return value;
  endfunction

  function automatic logic [3:0] fghj(input logic [3:0] written);
    logic [3:0] value;
    for (int i = 0; i < 4; i++)
      value[i] = written[3 - i];
    return value;
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input bit control, inout bit disparity);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    x = value[4:0];
    y = value[7:5];
    six = (control && x == 28) ? control6_k28 : code6[x];
    if (disparity && ($countones(six) != 3 || (!control && x == 7)))
      six = ~six;
    if ($countones(six) != 3)
      disparity = !disparity;
    if (control)
      four = control4[y];
    else if (y == 7 && ((!disparity && (x == 17 || x == 18 || x == 20)) || (disparity && (x == 11 || x == 13 || x == 14))))
      four = alternate7;
    else
      four = code4[y];
    if (disparity && (control || $countones(four) != 2 || y == 3))
      four = ~four;
    if ($countones(four) != 2)
      disparity = !disparity;
    return {four, six};
  endfunction

  function automatic bit is_control_code(int value);
    return value == K28_0 || value == K28_1 || value == K28_2 || value == K28_3 || value == K28_4 || value == K28_5 ||
           value == K28_6 || value == K28_7 || value == K23_7 || value == K27_7 || value == K29_7 || value == K30_7;
  endfunction

  function automatic void build_tables();
    logic [5:0] written6 [32];
    logic [3:0] written4 [8];
    logic [3:0] written_control [8];
    logic [9:0] symbol;
    bit         disparity;
    written6 = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                 6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                 6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                 6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    written4 = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    written_control = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
    for (int i = 0; i < 32; i++)
      code6[i] = abcdei(written6[i]);
    for (int i = 0; i < 8; i++) begin
      code4[i] = fghj(written4[i]);
      control4[i] = fghj(written_control[i]);
    end
    control6_k28 = abcdei(6'b001111);
    alternate7 = fghj(4'b0111);
    for (int rd = 0; rd < 2; rd++)
      for (int value = 0; value < 512; value++)
        if (value < 256 || is_control_code(value - 256)) begin
          disparity = rd[0];
          symbol = encode(value[7:0], value >= 256, disparity);
          column_valid[rd][symbol] = 1;
        end
  endfunction

  function automatic void check_tables();
    bit         disparity;
    logic [9:0] symbol;
    int         count;
    disparity = 0;
    if (encode(K28_5, 1, disparity) != 10'h17C || disparity != 1)
      fail("encoder: K28.5 from RD- is not 0x17C");
    if (encode(K28_5, 1, disparity) != 10'h283 || disparity != 0)
      fail("encoder: K28.5 from RD+ is not 0x283");
    for (int rd = 0; rd < 2; rd++) begin
      count = 0;
      for (int i = 0; i < 1024; i++)
        count += column_valid[rd][i];
      if (count != 268)
        fail($sformatf("encoder: column %0d holds %0d symbols, not 268", rd, count));
    end
    for (int rd = 0; rd < 2; rd++) begin
      symbol = code_error_symbol(rd[0], 0);
      if (column_valid[0][symbol] || column_valid[1][symbol])
        fail("encoder: code error symbol is valid");
      symbol = code_error_symbol(rd[0], 1);
      if (column_valid[0][symbol] || column_valid[1][symbol])
        fail("encoder: code error symbol is valid");
    end
  endfunction

  // invalid symbols whose sub-blocks leave an unambiguous running disparity (flipped)
  function automatic logic [9:0] code_error_symbol(bit disparity, bit variant);
    if (variant == 0)
      return disparity ? {fghj(4'b0001), abcdei(6'b110100)} : {fghj(4'b1110), abcdei(6'b001011)};
    return disparity ? {fghj(4'b1010), abcdei(6'b000011)} : {fghj(4'b0101), abcdei(6'b111100)};
  endfunction

  // crc-32 as zlib computes it
  logic [31:0] crc_table [256];

  function automatic void build_crc_table();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = i;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[i] = value;
    end
  endfunction

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] value);
    return crc_table[crc[7:0] ^ value] ^ (crc >> 8);
  endfunction

  function automatic void check_crc();
    logic [31:0] crc;
    string       text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_update(crc, text[i]);
    if (~crc != 32'hCBF4_3926)
      fail("crc-32 of 123456789 is not 0xCBF43926");
  endfunction

  // link sources
  logic [23:0] symbol_store [LINKS][SYMBOL_SLOTS];
  int          symbol_head [LINKS];
  int          symbol_tail [LINKS];
  logic [31:0] line_bits [LINKS];
  int          line_count [LINKS];
  int          line_offset [LINKS];
  int          slip_width [LINKS];
  logic [9:0]  slip_bits [LINKS];
  bit          encoder_disparity [LINKS];
  int          rate_phase [LINKS];
  int          burst_left [LINKS];
  bit          burst_on [LINKS];
  int          chunk_number [LINKS];
  bit          traffic_on [LINKS];
  int          error_type [LINKS];
  int          valid_mode = VALID_ALWAYS;
  int          valid_percent = 100;
  int          length_min = 41;
  int          length_max = 56;
  int          idle_min = 0;
  int          idle_max = 0;
  int          error_percent = 50;
  bit          honor_busy = 0;
  bit          inner_controls = 0;
  bit          counting_window = 0;
  longint      symbols_taken;
  longint      window_busy_cycles;

  // chunks sent, per link in order
  byte unsigned sent_store [LINKS][BYTE_SLOTS];
  int           sent_byte_head [LINKS];
  int           sent_byte_tail [LINKS];
  int           record_length [LINKS][CHUNK_SLOTS];
  int           record_cut [LINKS][CHUNK_SLOTS];
  int           record_kind [LINKS][CHUNK_SLOTS];
  int           record_head [LINKS];
  int           record_tail [LINKS];

  function automatic int symbols_waiting(int link);
    return symbol_tail[link] - symbol_head[link];
  endfunction

  function automatic void queue_symbol(int link, logic [23:0] symbol);
    if (symbols_waiting(link) >= SYMBOL_SLOTS) begin
      fail($sformatf("link %0d: symbol store full", link));
      return;
    end
    symbol_store[link][symbol_tail[link] & (SYMBOL_SLOTS - 1)] = symbol;
    symbol_tail[link]++;
  endfunction

  function automatic int chunks_waiting(int link);
    return record_tail[link] - record_head[link];
  endfunction

  function automatic int waiting_length(int link, int index);
    return record_length[link][(record_head[link] + index) & (CHUNK_SLOTS - 1)];
  endfunction

  function automatic logic [7:0] waiting_byte(int link, int offset);
    return sent_store[link][(sent_byte_head[link] + offset) & (BYTE_SLOTS - 1)];
  endfunction

  function automatic void drop_waiting(int link);
    sent_byte_head[link] += waiting_length(link, 0);
    record_head[link]++;
  endfunction

  // counter values expected from what was sent, as a range
  int expected_low [LINKS][7];
  int expected_high [LINKS][7];

  function automatic void expect_event(int link, int counter, int low, int high);
    expected_low[link][counter] += low;
    expected_high[link][counter] += high;
  endfunction

  function automatic void push_symbol(int link, logic [7:0] value, bit control);
    bit disparity;
    disparity = encoder_disparity[link];
    queue_symbol(link, encode(value, control, disparity));
    encoder_disparity[link] = disparity;
  endfunction

  function automatic void push_idles(int link, int count);
    for (int i = 0; i < count; i++)
      push_symbol(link, K28_5, 1);
  endfunction

  // extra line bits ahead of the next symbol move every later symbol to another offset
  function automatic void push_slip(int link, int width, logic [9:0] bits);
    queue_symbol(link, SLIP_MARK | (24'(width) << 16) | 24'(bits));
    line_offset[link] = (line_offset[link] + width) % 10;
  endfunction

  function automatic void push_code_error(int link);
    queue_symbol(link, code_error_symbol(encoder_disparity[link], random32() % 2));
    encoder_disparity[link] = !encoder_disparity[link];
  endfunction

  // a byte from the column of the other disparity that is invalid in the present one
  function automatic logic [7:0] disparity_error_byte(int link);
    logic [7:0] value;
    logic [9:0] symbol;
    bit         disparity;
    for (int attempt = 0; attempt < 100; attempt++) begin
      value = random32();
      disparity = !encoder_disparity[link];
      symbol = encode(value, 0, disparity);
      if (!column_valid[encoder_disparity[link]][symbol])
        return value;
    end
    return 8'h00;
  endfunction

  function automatic void push_disparity_error(int link, logic [7:0] value);
    bit disparity;
    disparity = !encoder_disparity[link];
    queue_symbol(link, encode(value, 0, disparity));
    encoder_disparity[link] = disparity;
  endfunction

  function automatic logic [7:0] other_control();
    logic [7:0] choices [6];
    choices = '{K28_0, K28_4, K23_7, K27_7, K29_7, K30_7};
    return choices[random32() % 6];
  endfunction

  // chunk bytes: a sequence number first, then random bytes, then the crc
  function automatic void make_chunk(int link, int length, ref byte unsigned data [$]);
    logic [31:0] crc;
    data.delete();
    for (int i = 0; i < length; i++)
      data.push_back(random32());
    if (length >= 1)
      data[0] = chunk_number[link][7:0];
    if (length >= 2)
      data[1] = chunk_number[link][15:8];
    chunk_number[link]++;
    if (length >= 4) begin
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length - 4; i++)
        crc = crc_update(crc, data[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++)
        data[length - 4 + i] = crc[8*i +: 8];
    end
  endfunction

  function automatic void record_chunk(int link, ref byte unsigned data [$], input int kind, input int cut);
    if (chunks_waiting(link) >= CHUNK_SLOTS || sent_byte_tail[link] - sent_byte_head[link] + data.size() > BYTE_SLOTS) begin
      fail($sformatf("link %0d: store of sent chunks full", link));
      return;
    end
    foreach (data[i]) begin
      sent_store[link][sent_byte_tail[link] & (BYTE_SLOTS - 1)] = data[i];
      sent_byte_tail[link]++;
    end
    record_length[link][record_tail[link] & (CHUNK_SLOTS - 1)] = data.size();
    record_kind[link][record_tail[link] & (CHUNK_SLOTS - 1)] = kind;
    record_cut[link][record_tail[link] & (CHUNK_SLOTS - 1)] = cut;
    record_tail[link]++;
  endfunction

  // queue one chunk, with an optional error at a byte position and up to three pauses
  function automatic void queue_chunk(int link, int length, int error, int position, int pauses [3]);
    byte unsigned data [$];
    int           kind;
    make_chunk(link, length, data);
    kind = (length < 4) ? KIND_CRC : KIND_GOOD;
    if (error == ERROR_CRC) begin
      data[position] = data[position] ^ (8'h01 << (random32() % 8));
      kind = KIND_CRC;
    end
    if (error == ERROR_DISPARITY)
      data[position] = disparity_error_byte(link);

    // D.3.3 twice from the wrong column: the 3b/4b part alone is in error, once in each polarity
    if (error == ERROR_DISPARITY_PAIR) begin
      data[position] = 8'h63;
      data[position + 1] = 8'h63;
    end
    case (error)
      ERROR_UNSEEN: ;
      ERROR_CODE, ERROR_START, ERROR_CONTROL: record_chunk(link, data, KIND_CUT, position);
      ERROR_DISPARITY, ERROR_DISPARITY_PAIR: record_chunk(link, data, KIND_CUT_DISPARITY, position);
      ERROR_DISABLE: record_chunk(link, data, KIND_CUT_ANY, -1);
      default: record_chunk(link, data, kind, -1);
    endcase
    case (error)
      ERROR_CODE: expect_event(link, COUNT_CODE, 1, 1);
      ERROR_DISPARITY: expect_event(link, COUNT_DISPARITY, 1, 1);
      ERROR_DISPARITY_PAIR: expect_event(link, COUNT_DISPARITY, 2, 2);
      ERROR_START: expect_event(link, COUNT_CODE, 1, 1);
      ERROR_CONTROL: expect_event(link, COUNT_CODE, 1, 1);
      ERROR_DISABLE: expect_event(link, COUNT_CHUNKS, 0, 1);
      ERROR_UNSEEN: ;
      default: begin
        if (kind == KIND_CRC)
          expect_event(link, COUNT_CRC, 1, 1);
        else
          expect_event(link, COUNT_CHUNKS, 1, 1);
      end
    endcase

    push_symbol(link, K28_1, 1);
    for (int i = 0; i < length; i++) begin
      if (i == position && error == ERROR_START)
        return;
      if (i == position && error == ERROR_CODE)
        push_code_error(link);
      else if (i == position && error == ERROR_CONTROL)
        push_symbol(link, other_control(), 1);
      if (inner_controls && chance(6))
        push_symbol(link, chance(70) ? K28_5 : (chance(50) ? K28_2 : K28_3), 1);
      if ((i == position && (error == ERROR_DISPARITY || error == ERROR_DISPARITY_PAIR)) ||
          (i == position + 1 && error == ERROR_DISPARITY_PAIR))
        push_disparity_error(link, data[i]);
      else
        push_symbol(link, data[i], 0);
      if (i == pauses[0] || i == pauses[1] || i == pauses[2])
        queue_symbol(link, PAUSE_MARK | (11'(encoder_disparity[link]) << 9));
    end
    push_symbol(link, K28_6, 1);
  endfunction

  // requests to the link sources, carried out when a link has nothing left to send
  int request_kind [LINKS][REQUEST_SLOTS];
  int request_value [LINKS][REQUEST_SLOTS];
  int request_error [LINKS][REQUEST_SLOTS];
  int request_position [LINKS][REQUEST_SLOTS];
  int request_pause [LINKS][REQUEST_SLOTS][3];
  int request_head [LINKS];
  int request_tail [LINKS];
  bit paused [LINKS];
  bit pause_release [LINKS];
  bit pause_odd [LINKS];

  function automatic int requests_waiting(int link);
    return request_tail[link] - request_head[link];
  endfunction

  function automatic void request(int link, int kind, int value, int error, int position);
    int slot;
    if (requests_waiting(link) >= REQUEST_SLOTS) begin
      fail($sformatf("link %0d: request store full", link));
      return;
    end
    slot = request_tail[link] & (REQUEST_SLOTS - 1);
    request_kind[link][slot] = kind;
    request_value[link][slot] = value;
    request_error[link][slot] = error;
    request_position[link][slot] = position;
    request_pause[link][slot] = '{-1, -1, -1};
    request_tail[link]++;
  endfunction

  function automatic void request_chunk(int link, int length, int error, int position);
    request(link, REQUEST_CHUNK, length, error, position);
  endfunction

  function automatic void request_paused_chunk(int link, int length, int first, int second, int third);
    request(link, REQUEST_CHUNK, length, ERROR_NONE, 0);
    request_pause[link][(request_tail[link] - 1) & (REQUEST_SLOTS - 1)] = '{first, second, third};
  endfunction

  function automatic void request_idles(int link, int count);
    request(link, REQUEST_IDLES, count, 0, 0);
  endfunction

  function automatic void request_symbol(int link, logic [7:0] value, bit control);
    request(link, REQUEST_SYMBOL, value, control, 0);
  endfunction

  function automatic void request_code_errors(int link, int count);
    request(link, REQUEST_CODE_ERRORS, count, 0, 0);
  endfunction

  function automatic void request_realign(int link, int way);
    request(link, REQUEST_REALIGN, way, 0, 0);
  endfunction

  // lock is lost after four code errors and taken again on the third comma at one offset
  function automatic void push_realign(int link, int way);
    int         none [3];
    logic [9:0] comma;
    bit         disparity;
    none = '{-1, -1, -1};
    for (int i = 0; i < 4; i++)
      push_code_error(link);
    expect_event(link, COUNT_CODE, 4, 4);
    expect_event(link, COUNT_LOCK, 1, 1);
    if (way == REALIGN_RESTART) begin
      // two commas, then two at another offset: the count starts again, so the chunk after them is never seen
      push_idles(link, 2);
      push_slip(link, random_range(1, 9), 10'h155);
      push_idles(link, 2);
      queue_chunk(link, 30, ERROR_UNSEEN, 0, none);
      push_idles(link, 1);
    end else if (way == REALIGN_HISTORY) begin
      // lock is taken again on the third idle, and four errors between decoded symbols 4 and 14 lose it.
      // The last one falls where a history kept from before the relock would hide it.
      push_idles(link, 6);
      for (int i = 0; i < 3; i++)
        push_code_error(link);
      push_idles(link, 7);
      push_code_error(link);
      expect_event(link, COUNT_CODE, 4, 4);
      expect_event(link, COUNT_LOCK, 1, 1);
      push_idles(link, 6);
    end else begin
      // a comma at offset 0, then two commas sharing one bit in one window (offsets 0 and 9), counted in line order
      if (line_offset[link] != 0)
        push_slip(link, 10 - line_offset[link], 10'h155);
      push_idles(link, 1);
      disparity = encoder_disparity[link];
      comma = encode(K28_5, 1, disparity);
      push_idles(link, 1);
      push_slip(link, 9, comma >> 1);
      push_idles(link, 2);
    end
    queue_chunk(link, 30, ERROR_NONE, 0, none);
  endfunction

  // traffic of the run, as requests
  function automatic void plan_traffic(int link);
    int length;
    int error;
    length = random_range(length_min, length_max);
    error = ERROR_NONE;
    if (error_type[link] != ERROR_NONE && chance(error_percent))
      error = error_type[link] < 0 ? random_range(ERROR_CODE, ERROR_LOCK) : error_type[link];
    case (error)
      ERROR_OUTSIDE: begin
        case (random32() % 3)
          0: request_symbol(link, random32(), 0);
          1: request_symbol(link, K28_6, 1);
          default: request_symbol(link, other_control(), 1);
        endcase
        expect_event(link, COUNT_CODE, 1, 1);
        request_idles(link, 1);
        request_chunk(link, length, ERROR_NONE, 0);
      end
      ERROR_LOCK: begin
        request_code_errors(link, 4);
        expect_event(link, COUNT_LOCK, 1, 1);
        expect_event(link, COUNT_CODE, 1, 4);
        request_idles(link, 6);
        request_chunk(link, length, ERROR_NONE, 0);
      end
      ERROR_START: begin
        request_chunk(link, length, ERROR_START, random_range(2, length - 1));
        request_chunk(link, random_range(length_min, length_max), ERROR_NONE, 0);
      end
      ERROR_CRC: request_chunk(link, length, ERROR_CRC, random_range(2, length - 1));
      ERROR_NONE: request_chunk(link, length, ERROR_NONE, 0);
      default: request_chunk(link, length, error, random_range(0, length - 1));
    endcase
    request_idles(link, random_range(idle_min, idle_max));
  endfunction

  function automatic void carry_out_request(int link);
    int slot;
    slot = request_head[link] & (REQUEST_SLOTS - 1);
    request_head[link]++;
    case (request_kind[link][slot])
      REQUEST_CHUNK: queue_chunk(link, request_value[link][slot], request_error[link][slot], request_position[link][slot],
                                 request_pause[link][slot]);
      REQUEST_IDLES: push_idles(link, request_value[link][slot]);
      REQUEST_SYMBOL: push_symbol(link, request_value[link][slot], request_error[link][slot] != 0);
      REQUEST_REALIGN: push_realign(link, request_value[link][slot]);
      default: begin
        for (int i = 0; i < request_value[link][slot]; i++)
          push_code_error(link);
      end
    endcase
  endfunction

  function automatic void refill(int link);
    if (requests_waiting(link) == 0 && traffic_on[link]) begin
      if (honor_busy && link_busy[link])
        return;
      plan_traffic(link);
    end
    while (symbols_waiting(link) == 0 && requests_waiting(link) > 0)
      carry_out_request(link);
  endfunction

  // a pause mark holds the source on idles inside the chunk until the run releases it; the idles come
  // in pairs, so that the symbols queued behind the mark keep their running disparity
  function automatic logic [9:0] next_symbol(int link);
    bit          disparity;
    logic [23:0] symbol;
    if (symbols_waiting(link) == 0)
      refill(link);
    while (symbols_waiting(link) > 0 && symbol_store[link][symbol_head[link] & (SYMBOL_SLOTS - 1)][23]) begin
      symbol = symbol_store[link][symbol_head[link] & (SYMBOL_SLOTS - 1)];
      slip_width[link] = symbol[19:16];
      slip_bits[link] = symbol[9:0];
      symbol_head[link]++;
      if (symbols_waiting(link) == 0)
        refill(link);
    end
    if (symbols_waiting(link) > 0) begin
      symbol = symbol_store[link][symbol_head[link] & (SYMBOL_SLOTS - 1)];
      if (symbol[10] && pause_release[link] && !pause_odd[link]) begin
        pause_release[link] = 0;
        paused[link] = 0;
        symbol_head[link]++;
        if (symbols_waiting(link) == 0)
          refill(link);
        if (symbols_waiting(link) > 0)
          symbol = symbol_store[link][symbol_head[link] & (SYMBOL_SLOTS - 1)];
      end
      if (symbols_waiting(link) > 0 && !symbol[10]) begin
        symbol_head[link]++;
        return symbol[9:0];
      end
      if (symbols_waiting(link) > 0) begin
        paused[link] = 1;
        disparity = symbol[9] ^ pause_odd[link];
        pause_odd[link] = !pause_odd[link];
        return encode(K28_5, 1, disparity);
      end
    end
    disparity = encoder_disparity[link];
    next_symbol = encode(K28_5, 1, disparity);
    encoder_disparity[link] = disparity;
  endfunction

  function automatic bit valid_now(int link);
    case (valid_mode)
      VALID_ALWAYS: return 1;
      VALID_RATE: begin
        rate_phase[link] += 40;
        if (rate_phase[link] >= 47) begin
          rate_phase[link] -= 47;
          return 1;
        end
        return 0;
      end
      VALID_BURSTS: begin
        if (burst_left[link] == 0) begin
          burst_on[link] = !burst_on[link];
          burst_left[link] = burst_on[link] ? random_range(20, 300) : random_range(10, 120);
        end
        burst_left[link]--;
        return burst_on[link];
      end
      default: return chance(valid_percent);
    endcase
  endfunction

  // line bits leave in order, ten a valid cycle, at each link's own bit offset
  always @(posedge clk) begin
    logic [239:0] symbols;
    logic [23:0]  valids;
    logic [9:0]   symbol;
    cycle_count++;
    for (int link = 0; link < LINKS; link++) begin
      if (valid_now(link)) begin
        if (line_count[link] < 10) begin
          symbol = next_symbol(link);
          if (slip_width[link] != 0) begin
            line_bits[link] = line_bits[link] | ({22'd0, slip_bits[link] & ~(10'h3FF << slip_width[link])} << line_count[link]);
            line_count[link] += slip_width[link];
            slip_width[link] = 0;
          end
          line_bits[link] = line_bits[link] | ({22'd0, symbol} << line_count[link]);
          line_count[link] += 10;
        end
        symbols[10*link +: 10] = line_bits[link][9:0];
        line_bits[link] = line_bits[link] >> 10;
        line_count[link] -= 10;
        valids[link] = 1;
        if (counting_window)
          symbols_taken++;
      end else begin
        symbols[10*link +: 10] = random32();
        valids[link] = 0;
      end
    end
    if (counting_window && link_busy != 0)
      window_busy_cycles++;
    link_symbol <= symbols;
    link_valid <= valids;
  end

  // host side
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          stall_left;
  logic [63:0] block_words [128];
  int          block_row;
  longint      blocks_received;
  longint      host_stall_cycles;
  longint      block_first_row_cycle [$];
  longint      block_last_row_cycle [$];
  bit          previous_offer;
  logic [256:0] previous_row;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_NEVER: return 0;
      READY_RANDOM: return chance(ready_percent);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (chance(2))
          stall_left = random_range(10, 150);
        return 1;
      end
    endcase
  endfunction

  bit judging;
  bit reset_held;

  always @(posedge clk) begin
    if (!judging) begin
      previous_offer = 0;
    end else if (!rst_n) begin
      if (reset_held && host_valid)
        fail("host_valid high while rst_n is low");
      if (reset_held && link_busy != 0)
        fail("link_busy high while rst_n is low");
      previous_offer = 0;
      reset_held = 1;
    end else begin
      reset_held = 0;
      if (previous_offer && !host_valid)
        fail("host_valid fell without a transfer");
      if (previous_offer && {host_last, host_data} != previous_row)
        fail("host_data or host_last changed while stalled");
      if (host_valid && host_ready) begin
        for (int word = 0; word < 4; word++)
          block_words[4*block_row + word] = host_data[64*word +: 64];
        if (block_row == 0)
          block_first_row_cycle.push_back(cycle_count);
        if (host_last != (block_row == 31))
          fail($sformatf("host_last is %0d on row %0d", host_last, block_row));
        if (block_row == 31) begin
          block_last_row_cycle.push_back(cycle_count);
          blocks_received++;
          parse_block();
          block_row = 0;
        end else
          block_row++;
      end
      if (host_valid && !host_ready)
        host_stall_cycles++;
      previous_offer = host_valid && !host_ready;
      previous_row = {host_last, host_data};
    end
    host_ready <= next_ready();
  end

  // scoreboard
  int           expected_sequence [GROUPS];
  int           split_link [GROUPS];
  byte unsigned assembly [LINKS][8192];
  int           assembly_size [LINKS];
  bit           assembling [LINKS];
  bit           assembly_lost [LINKS];
  int           pending_empty [LINKS];
  int           pending_empty_lost [LINKS];
  bit           resync [LINKS];
  bit           allow_truncation = 0;
  bit           allow_loss = 0;
  int           part_count [LINKS];
  longint       part_cycle [LINKS];
  int           delivered_good [LINKS];
  int           delivered_truncated [LINKS];
  int           delivered_lost_flags [LINKS];
  int           lost_count [LINKS];
  int           split_count;
  int           zero_parts;
  int           tail_closes [LINKS];
  int           tail_close_length [LINKS];
  int           first_byte_closes [LINKS];
  int           final_part_bytes [LINKS];

  function automatic void scoreboard_reset();
    block_row = 0;
    for (int group = 0; group < GROUPS; group++) begin
      expected_sequence[group] = 0;
      split_link[group] = -1;
    end
    for (int link = 0; link < LINKS; link++) begin
      assembly_size[link] = 0;
      assembling[link] = 0;
      pending_empty[link] = 0;
      pending_empty_lost[link] = 0;
      resync[link] = 1;
      for (int counter = 0; counter < 7; counter++) begin
        expected_low[link][counter] = 0;
        expected_high[link][counter] = 0;
      end
    end
  endfunction

  function automatic void parse_block();
    logic [63:0] header;
    logic [63:0] trailer;
    int          group;
    int          position;
    int          words;
    bit          seen;
    int          trailers [$];
    header = block_words[0];
    group = header[49:48];
    if (header[63:56] != 8'hB1 || (header & ~64'hFF03_FFFF_0000_0000) != 0)
      fail($sformatf("block header %016h is malformed", header));
    if (header[47:32] != expected_sequence[group][15:0])
      fail($sformatf("group %0d block sequence %0d, expected %0d", group, header[47:32], expected_sequence[group][15:0]));
    expected_sequence[group] = (header[47:32] + 1) % 65536;

    // backwards from word 127
    position = 127;
    seen = 0;
    while (position > 0) begin
      trailer = block_words[position];
      if (trailer == 0) begin
        if (seen) begin
          fail($sformatf("group %0d block: zero word %0d between subchunks", group, position));
          return;
        end
        position--;
        continue;
      end
      if (!trailer[63] || (trailer & ~64'h801F_01FF_7F00_0000) != 0) begin
        fail($sformatf("group %0d block: word %0d (%016h) is not a trailer", group, position, trailer));
        return;
      end
      words = (trailer[40:32] + 7) / 8;
      if (position - words < 1) begin
        fail($sformatf("group %0d block: subchunk at word %0d of %0d words reaches the header", group, position, words));
        return;
      end
      trailers.push_front(position);
      seen = 1;
      position = position - words - 1;
    end

    if (split_link[group] >= 0) begin
      if (trailers.size() == 0 || block_words[trailers[0]][52:48] != split_link[group] || block_words[trailers[0]][24])
        fail($sformatf("group %0d block does not open with the rest of link %0d's split subchunk", group, split_link[group]));
      split_link[group] = -1;
    end
    foreach (trailers[i])
      take_part(group, trailers[i]);
  endfunction

  function automatic void take_part(int group, int position);
    logic [63:0] trailer;
    int          link;
    int          count;
    int          start;
    bit          first;
    bit          last;
    bit          truncated;
    bit          crc_error;
    bit          code_error;
    bit          lost;
    bit          split;
    logic [7:0]  value;
    trailer = block_words[position];
    link = trailer[52:48];
    count = trailer[40:32];
    first = trailer[24];
    last = trailer[25];
    truncated = trailer[26];
    crc_error = trailer[27];
    code_error = trailer[28];
    lost = trailer[29];
    split = trailer[30];
    start = position - (count + 7) / 8;
    if (link < 6 * group || link > 6 * group + 5) begin
      fail($sformatf("group %0d block carries a subchunk of link %0d", group, link));
      return;
    end
    if (count > 256)
      fail($sformatf("link %0d subchunk of %0d bytes", link, count));
    if (split) begin
      split_count++;
      if (position != 127)
        fail($sformatf("link %0d split trailer at word %0d, not 127", link, position));
      if (last || truncated || crc_error || code_error)
        fail($sformatf("link %0d split trailer %016h carries closing flags", link, trailer));
      split_link[group] = link;
    end
    if (lost && !first)
      fail($sformatf("link %0d trailer %016h has lost without first", link, trailer));
    if (!last && (truncated || crc_error || code_error))
      fail($sformatf("link %0d trailer %016h has error flags without last", link, trailer));
    if (count == 0 && !last)
      zero_parts++;
    for (int i = count; i < 8 * ((count + 7) / 8); i++)
      if (block_words[start + i / 8][8*(i%8) +: 8] != 0)
        fail($sformatf("link %0d subchunk: unused byte %0d of the last word is not zero", link, i));

    if (first) begin
      if (assembling[link])
        fail($sformatf("link %0d: a chunk starts before the previous one was closed", link));
      assembly_size[link] = 0;
      assembling[link] = 1;
      assembly_lost[link] = lost;
    end else if (!assembling[link]) begin
      fail($sformatf("link %0d: subchunk without first continues no open chunk", link));
      return;
    end
    for (int i = 0; i < count; i++) begin
      value = block_words[start + i / 8][8*(i%8) +: 8];
      if (assembly_size[link] < 8192)
        assembly[link][assembly_size[link]] = value;
      assembly_size[link]++;
    end
    part_count[link]++;
    part_cycle[link] = cycle_count;
    if (last) begin
      final_part_bytes[link] = count;
      deliver_chunk(link, assembly_lost[link], truncated, crc_error, code_error);
      assembling[link] = 0;
      assembly_size[link] = 0;
    end
  endfunction

  function automatic bit prefix_matches(int link, int offset, int index, int count);
    if (count > waiting_length(link, index))
      return 0;
    for (int i = 0; i < count; i++)
      if (assembly[link][i] != waiting_byte(link, offset + i))
        return 0;
    return 1;
  endfunction

  function automatic void show_bytes(int link, int count);
    string delivered;
    string expected;
    delivered = "";
    expected = "";
    for (int i = 0; i < 24 && i < count; i++) begin
      delivered = {delivered, $sformatf(" %02h", assembly[link][i])};
      if (chunks_waiting(link) > 0 && i < waiting_length(link, 0))
        expected = {expected, $sformatf(" %02h", waiting_byte(link, i))};
    end
    $display("  delivered:%s\n  next sent:%s", delivered, expected);
  endfunction

  // match a delivered chunk to the sent ones; chunks of no bytes are placed at the next one that has bytes
  function automatic void deliver_chunk(int link, bit lost, bit truncated, bit crc_error, bit code_error);
    int count;
    int need;
    int found;
    int offset;
    int skipped;
    int kind;
    int length;
    int cut;
    bit free_skip;
    bit good;
    count = assembly_size[link];
    if (count > 8192) begin
      fail($sformatf("link %0d: chunk of %0d bytes delivered", link, count));
      return;
    end
    if (truncated && count == 0)
      first_byte_closes[link]++;
    if (truncated && count > 0 && final_part_bytes[link] == 0) begin
      tail_closes[link]++;
      tail_close_length[link] = count;
    end
    if (lost)
      delivered_lost_flags[link]++;
    if (truncated)
      delivered_truncated[link]++;
    if (truncated && !allow_truncation)
      fail($sformatf("link %0d chunk of %0d bytes truncated", link, count));
    if (lost && !allow_loss)
      fail($sformatf("link %0d chunk carries the lost flag", link));

    if (count == 0) begin
      if (!(truncated || crc_error || code_error))
        fail($sformatf("link %0d chunk of no bytes closed without an error flag", link));
      pending_empty[link]++;
      if (lost)
        pending_empty_lost[link]++;
      return;
    end

    need = pending_empty[link] + pending_empty_lost[link] + lost;
    free_skip = lost || pending_empty_lost[link] > 0 || resync[link];
    found = -1;
    offset = 0;
    for (int index = 0; index < chunks_waiting(link); index++) begin
      if (index > need && !free_skip)
        break;
      if (index >= need && prefix_matches(link, offset, index, count)) begin
        found = index;
        break;
      end
      offset += waiting_length(link, index);
    end
    if (found < 0) begin
      fail($sformatf("link %0d: delivered chunk of %0d bytes (%02h %02h ...) lost=%0d matches no chunk sent in order (next sent: %0d of %0d bytes)",
                     link, count, assembly[link][0], count > 1 ? assembly[link][1] : 0, lost, pending_empty[link],
                     chunks_waiting(link) > 0 ? waiting_length(link, 0) : -1));
      show_bytes(link, count);
      return;
    end
    skipped = found - pending_empty[link];
    if (skipped > 0 && !resync[link]) begin
      lost_count[link] += skipped;
      if (!allow_loss)
        fail($sformatf("link %0d: %0d chunks missing before chunk %02h%02h", link, skipped, assembly[link][1], assembly[link][0]));
    end

    kind = record_kind[link][(record_head[link] + found) & (CHUNK_SLOTS - 1)];
    length = waiting_length(link, found);
    cut = record_cut[link][(record_head[link] + found) & (CHUNK_SLOTS - 1)];
    if (truncated)
      good = !code_error && !(crc_error && kind != KIND_CRC) &&
             count <= (kind == KIND_CUT ? cut : (kind == KIND_CUT_DISPARITY ? cut + 1 : length));
    else if (code_error)
      good = !crc_error && ((kind == KIND_CUT && count == cut) || (kind == KIND_CUT_DISPARITY && (count == cut || count == cut + 1)) ||
                            kind == KIND_CUT_ANY);
    else
      good = count == length && (kind == KIND_CRC ? crc_error : (!crc_error && (kind == KIND_GOOD || kind == KIND_CUT_ANY)));
    if (!good)
      fail($sformatf("link %0d chunk %02h%02h: %0d of %0d bytes delivered with truncated=%0d crc=%0d code=%0d (sent as kind %0d, cut at %0d)",
                     link, count > 1 ? assembly[link][1] : 0, assembly[link][0], count, length, truncated, crc_error, code_error, kind, cut));
    if (good && !truncated && !code_error && !crc_error)
      delivered_good[link]++;

    for (int index = 0; index <= found; index++)
      drop_waiting(link);
    pending_empty[link] = 0;
    pending_empty_lost[link] = 0;
    resync[link] = 0;
  endfunction

  function automatic bit drained();
    for (int link = 0; link < LINKS; link++)
      if (symbols_waiting(link) != 0 || requests_waiting(link) != 0 || chunks_waiting(link) != pending_empty[link] || assembling[link])
        return 0;
    return 1;
  endfunction

  function automatic void check_delivery();
    for (int link = 0; link < LINKS; link++) begin
      if (assembling[link])
        fail($sformatf("link %0d: a chunk was left open", link));
      if (chunks_waiting(link) != pending_empty[link] || pending_empty_lost[link] != 0)
        fail($sformatf("link %0d: %0d chunks sent were never delivered (%0d closes of no bytes pending)", link,
                       chunks_waiting(link), pending_empty[link]));
    end
    for (int group = 0; group < GROUPS; group++)
      if (split_link[group] >= 0)
        fail($sformatf("group %0d: split subchunk of link %0d never continued", group, split_link[group]));
    if (block_row != 0)
      fail($sformatf("host stopped after %0d rows of a block", block_row));
  endfunction

  // core reset clears the data path and the counters
  longint blocks_at_reset;
  longint stalls_at_reset;
  int     good_at_reset [LINKS];

  always @(negedge rst_n) begin
    scoreboard_reset();
    blocks_at_reset = blocks_received;
    stalls_at_reset = host_stall_cycles;
    good_at_reset = delivered_good;
  end

  // assertion acts at once on the outputs
  always @(negedge rst_n) begin
    #(1.0);
    if (judging && !rst_n) begin
      if (link_busy != 0)
        fail($sformatf("link_busy %06h 1 ns after rst_n fell", link_busy));
      if (host_valid)
        fail("host_valid high 1 ns after rst_n fell");
    end
  end

  // register ring
  logic [55:0] ring_collect;
  int          ring_collect_length;
  logic [55:0] returned_frame [$];
  int          returned_length [$];
  longint      returned_cycle [$];
  longint      frame_end_cycle;
  int          ring_resets;

  always @(negedge ring_rst_n)
    ring_resets++;

  task automatic ring_flush();
    returned_frame.delete();
    returned_length.delete();
    returned_cycle.delete();
    ring_collect_length = 0;
    ring_collect = 0;
  endtask

  always @(posedge ring_clk) begin
    ring_cycle_count++;
    if (ring_out_frame) begin
      if (ring_collect_length < 7)
        ring_collect[8*ring_collect_length +: 8] = ring_out_data;
      ring_collect_length++;
    end else if (ring_collect_length > 0) begin
      returned_frame.push_back(ring_collect);
      returned_length.push_back(ring_collect_length);
      returned_cycle.push_back(ring_cycle_count);
      ring_collect_length = 0;
      ring_collect = 0;
    end
  end

  // one process drives every frame and collects its return, so that the runs stay small once compiled
  bit          ring_pending;
  logic [55:0] ring_request_frame;
  int          ring_request_length;
  bit          ring_reply_returned;
  logic [55:0] ring_reply_frame;

  initial begin
    int          resets_before;
    int          after_reset;
    int          length;
    logic [55:0] frame;
    ring_pending = 0;
    forever begin
      wait (ring_pending);
      frame = ring_request_frame;
      if (returned_frame.size() != 0) begin
        fail($sformatf("%0d unexpected frames came back on the ring", returned_frame.size()));
        ring_flush();
      end
      resets_before = ring_resets;

      // bytes change on the falling edge, so a frame can start in the first cycle after a reset
      for (int i = 0; i < ring_request_length; i++) begin
        @(negedge ring_clk);
        ring_in_frame = 1;
        ring_in_data = frame[8*(i%7) +: 8];
      end
      @(negedge ring_clk);
      frame_end_cycle = ring_cycle_count;
      ring_in_frame = 0;
      ring_in_data = random32();

      // a ring reset loses every frame still in the ring, so the wait ends soon after it
      ring_reply_returned = 0;
      after_reset = 0;
      for (int i = 0; i < 215 && returned_frame.size() == 0 && after_reset < 12; i++) begin
        @(posedge ring_clk);
        if (ring_resets != resets_before && ring_rst_n && !ring_out_frame && ring_collect_length == 0)
          after_reset++;
      end
      if (returned_frame.size() > 0) begin
        ring_reply_returned = 1;
        ring_reply_frame = returned_frame.pop_front();
        length = returned_length.pop_front();
        if (returned_cycle.pop_front() > frame_end_cycle + 210)
          fail("ring frame returned more than 200 ring_clk cycles after its last byte");
        if (length != 7) begin
          if (ring_resets == resets_before)
            fail($sformatf("ring frame came back %0d bytes long", length));
          ring_reply_returned = 0;
        end
      end

      // a frame sent with status zero comes back as sent, with the status, and read data if any
      if (ring_reply_returned && ring_request_length == 7 && frame[7:4] == 0) begin
        if (ring_reply_frame[3:0] != frame[3:0] || ring_reply_frame[23:8] != frame[23:8])
          fail($sformatf("ring frame %014h came back as %014h", frame, ring_reply_frame));
        if (frame[0] && ring_reply_frame[7:4] != 2 && ring_reply_frame[55:24] != frame[55:24])
          fail($sformatf("ring write %014h came back with data %08h", frame, ring_reply_frame[55:24]));
        if (!frame[0] && ring_reply_frame[7:4] == 3 && ring_reply_frame[55:24] != 0)
          fail($sformatf("ring read %014h of no register returned %08h", frame, ring_reply_frame[55:24]));
      end
      ring_pending = 0;
    end
  end

  task automatic ring_frame(input logic [55:0] frame, input int length, output bit returned, output logic [55:0] answer);
    ring_request_frame = frame;
    ring_request_length = length;
    ring_pending = 1;
    wait (!ring_pending);
    returned = ring_reply_returned;
    answer = ring_reply_frame;
  endtask

  task automatic ring_access(input bit write, input int node, input int address, input logic [31:0] data,
                             output int status, output logic [31:0] result, output bit returned);
    logic [55:0] answer;
    ring_frame({data, address[7:0], node[7:0], 7'd0, write}, 7, returned, answer);
    status = returned ? answer[7:4] : -1;
    result = returned ? answer[55:24] : 0;
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] data);
    int          status;
    logic [31:0] result;
    bit          returned;
    ring_access(1, node, address, data, status, result, returned);
    if (status != 1)
      fail($sformatf("ring write to node %0d address %02h: status %0d", node, address, status));
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] result);
    int status;
    bit returned;
    ring_access(0, node, address, 0, status, result, returned);
    if (status != 1)
      fail($sformatf("ring read of node %0d address %02h: status %0d", node, address, status));
  endtask

  task automatic ring_expect(input int node, input int address, input logic [31:0] expected);
    logic [31:0] result;
    ring_read(node, address, result);
    if (result != expected)
      fail($sformatf("node %0d register %02h reads %08h, expected %08h", node, address, result, expected));
  endtask

  task automatic read_counter(input int link, input int counter, output logic [31:0] result);
    ring_read(link / 6 + 1, 8'h10 + 8 * (link % 6) + counter, result);
  endtask

  task automatic check_counter(input int link, input int counter, input int low, input int high);
    logic [31:0] result;
    read_counter(link, counter, result);
    if (result < low || result > high)
      fail($sformatf("link %0d counter %0d reads %0d, expected %0d to %0d", link, counter, result, low, high));
  endtask

  task automatic check_expected_counters(input int link);
    for (int counter = 0; counter < 7; counter++)
      check_counter(link, counter, expected_low[link][counter], expected_high[link][counter]);
  endtask

  task automatic check_top_counters();
    logic [31:0] result;
    longint      blocks;
    longint      stalls;
    blocks = blocks_received - blocks_at_reset;
    stalls = host_stall_cycles - stalls_at_reset;
    ring_read(0, 8'h04, result);
    if (result != (blocks > 65535 ? 65535 : blocks))
      fail($sformatf("BLOCKS reads %0d, %0d blocks were received since the core reset", result, blocks));
    ring_read(0, 8'h05, result);
    if (result != (stalls > 65535 ? 65535 : stalls))
      fail($sformatf("HOST_STALLS reads %0d, %0d stall cycles were seen since the core reset", result, stalls));
  endtask

  // once traffic has drained: no block in use, every page free and every link locked
  task automatic check_idle_status();
    logic [31:0] status;
    ring_read(0, 8'h03, status);
    if (status != 0)
      fail($sformatf("top STATUS %08h after the traffic drained", status));
    for (int group = 0; group < GROUPS; group++) begin
      ring_read(group + 1, 8'h04, status);
      if (status != 32'h0040_003F)
        fail($sformatf("group %0d STATUS %08h after the traffic drained", group, status));
    end
  endtask

  // common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      wait_cycles(32);
      waited += 32;
    end
    if (!drained())
      fail($sformatf("traffic not delivered within %0d cycles", limit));
  endtask

  task automatic set_traffic(input bit on, input int first, input int last);
    for (int link = first; link <= last; link++)
      traffic_on[link] = on;
  endtask

  // start-up order of the resets, from the run's name and seed
  function automatic int start_skew();
    logic [31:0] state;
    state = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < test_name.len(); i++)
      state = (state ^ test_name[i]) * 32'h0100_0193;
    case (state[31:30])
      0: return 0;
      1: return int'(state % 181) - 90;
      default: return state[0] ? 110 + int'(state % 51) : -110 - int'(state % 51);
    endcase
  endfunction

  // The resets are first released long enough for each level's synchronised reset to rise, so that its
  // fall reaches the flops behind closed clock gates. Each is then held for its minimum length, together,
  // overlapping or apart with either first, and outputs are judged from the fall of rst_n.
  task automatic start_up();
    int skew;
    rst_n = 1;
    ring_rst_n = 1;
    #(120.0);
    skew = start_skew();
    $display("start-up: ring_rst_n falls %0d ns after rst_n, each held 100 ns", -skew);
    fork
      begin
        #(skew > 0 ? skew : 0);
        rst_n = 0;
        judging = 1;
        #(100.0);
        rst_n = 1;
      end
      begin
        #(skew < 0 ? -skew : 0);
        pulse_reset(0, 1, 100.0);
      end
    join
    wait_ring_cycles(6);
    wait_cycles(4);
  endtask

  task automatic pulse_reset(input bit core, input bit ring, input real length_ns);
    if (core)
      rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    #(length_ns);
    if (core)
      rst_n = 1;
    if (ring)
      ring_rst_n = 1;
  endtask

  task automatic report_window(input longint start_cycle, input real start_time, input bit print_figure);
    real    microseconds;
    longint rate;
    microseconds = ($realtime - start_time) / 1000.0;
    rate = longint'(real'(symbols_taken) / microseconds);
    if (print_figure)
      $display("FIGURE link_mbytes_per_s %0d", rate);
    $display("steady window: %0d cycles, %0d symbols on 24 links, %0d Mbyte/s, %0d cycles with link_busy",
             cycle_count - start_cycle, symbols_taken, rate, window_busy_cycles);
    if (window_busy_cycles != 0)
      fail($sformatf("link_busy was high in %0d cycles of the steady window", window_busy_cycles));
  endtask

  // runs
  task automatic run_sustained(input bit full_rate);
    longint start_cycle;
    real    start_time;
    valid_mode = full_rate ? VALID_ALWAYS : VALID_RATE;
    length_min = full_rate ? 41 : 19;
    length_max = full_rate ? 56 : 30;
    ring_write(0, 8'h01, 200);
    wait_cycles(40);
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(1500);

    symbols_taken = 0;
    window_busy_cycles = 0;
    start_cycle = cycle_count;
    start_time = $realtime;
    counting_window = 1;
    wait_cycles(full_rate ? 1200 : 1500);
    counting_window = 0;
    report_window(start_cycle, start_time, full_rate);

    set_traffic(0, 0, LINKS - 1);
    wait_drained(6000);
    check_delivery();
    check_expected_counters(0);
    check_expected_counters(LINKS - 1);
    check_top_counters();
    check_idle_status();
  endtask

  task automatic run_short_chunks();
    int selected [6];
    allow_truncation = 1;
    allow_loss = 1;
    ring_write(0, 8'h01, 200);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_cycles(40);

    // random short lengths, a few below the crc length
    length_min = 0;
    length_max = 40;
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(1500);

    // 9-byte chunks back to back on every link
    length_min = 9;
    length_max = 9;
    wait_cycles(2000);
    set_traffic(0, 0, LINKS - 1);
    ready_mode = READY_ALWAYS;
    wait_cycles(800);
    finish_lossy_run();
  endtask

  // one good chunk per link after the load, so that every loss before it is flagged
  task automatic finish_lossy_run();
    for (int link = 0; link < LINKS; link++) begin
      request_chunk(link, 48, ERROR_NONE, 0);
      request_idles(link, 4);
    end
    wait_drained(8000);
    check_delivery();
    for (int link = 0; link < LINKS; link += 4) begin
      check_counter(link, COUNT_TRUNCATED, delivered_truncated[link], delivered_truncated[link]);
      check_counter(link, COUNT_LOST, lost_count[link], lost_count[link]);
    end
    check_top_counters();
    check_idle_status();
  endtask

  task automatic run_errors();
    logic [31:0] status;
    allow_truncation = 0;
    allow_loss = 0;
    ring_write(0, 8'h01, 200);
    for (int link = 0; link < LINKS; link++)
      error_type[link] = -1;
    error_percent = 40;
    length_min = 20;
    length_max = 60;
    idle_min = 1;
    idle_max = 3;
    honor_busy = 1;
    inner_controls = 1;
    wait_cycles(40);
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(2500);

    // a link disabled in mid-chunk closes it with code_error
    set_traffic(0, 8, 8);
    while (symbols_waiting(8) != 0 || requests_waiting(8) != 0)
      wait_cycles(1);
    request_chunk(8, 900, ERROR_DISABLE, 0);
    expect_event(8, COUNT_LOCK, 1, 1);
    wait_cycles(100);
    ring_write(2, 8'h01, 8'h3B);
    wait_cycles(20);
    ring_write(2, 8'h01, 8'h3F);
    request_idles(8, 8);
    request_chunk(8, 40, ERROR_NONE, 0);
    wait_cycles(600);

    set_traffic(0, 0, LINKS - 1);
    inner_controls = 0;
    wait_drained(6000);
    check_delivery();
    for (int link = 2; link < 9; link += 3)
      check_expected_counters(link);

    // source busy on and off
    for (int link = 0; link < LINKS; link++)
      request_symbol(link, K28_3, 1);
    wait_cycles(20);
    request_symbol(3, K28_2, 1);
    request_symbol(10, K28_2, 1);
    wait_cycles(40);
    ring_read(1, 8'h04, status);
    if (status[13:8] != 6'b001000 || status[5:0] != 6'h3F)
      fail($sformatf("group 0 STATUS %08h after K28.2 on link 3", status));
    ring_read(2, 8'h04, status);
    if (status[13:8] != 6'b010000 || status[5:0] != 6'h3F)
      fail($sformatf("group 1 STATUS %08h after K28.2 on link 10", status));
    request_symbol(3, K28_3, 1);
    request_symbol(10, K28_3, 1);
    wait_cycles(40);
    ring_read(1, 8'h04, status);
    if (status[13:8] != 0)
      fail($sformatf("group 0 STATUS %08h after K28.3 on link 3", status));
    ring_read(2, 8'h04, status);
    if (status[13:8] != 0)
      fail($sformatf("group 1 STATUS %08h after K28.3 on link 10", status));
    check_idle_status();
  endtask

  // group 0 pages and the commit queue run out while the host is stalled
  task automatic run_overflow();
    logic [31:0] status;
    int          free_pages;
    int          previous;
    int          long_length;
    int          found;
    logic [31:0] lost;
    allow_truncation = 1;
    allow_loss = 1;
    ring_write(0, 8'h01, 150);
    for (int group = 1; group <= 4; group++)
      ring_write(group, 8'h03, 0);
    ready_mode = READY_NEVER;
    wait_cycles(40);

    // groups 1 to 3 fill the block buffer twice, so that every block is used again after its release
    for (int fill = 0; fill < 2; fill++) begin
      set_traffic(1, 6, LINKS - 1);
      for (int i = 0; i < 30; i++) begin
        ring_read(0, 8'h03, status);
        if (status[4:0] == 16)
          break;
      end
      if (status[4:0] != 16)
        fail($sformatf("block buffer never filled (STATUS %08h)", status));
      set_traffic(0, 6, LINKS - 1);
      if (fill == 0) begin
        ready_mode = READY_ALWAYS;
        wait_drained(4000);
        ready_mode = READY_NEVER;
      end
    end

    // one-page chunks on link 0 until the group's egress is held
    previous = 64;
    for (int i = 0; i < 8; i++) begin
      for (int chunk = 0; chunk < 8; chunk++)
        request_chunk(0, 64, ERROR_NONE, 0);
      wait_cycles(700);
      ring_read(1, 8'h04, status);
      free_pages = status[22:16];
      if (free_pages < previous - 4)
        break;
      previous = free_pages;
    end
    for (int attempt = 0; attempt < 3 && free_pages % 4 != 0; attempt++) begin
      for (int chunk = 0; chunk < free_pages % 4; chunk++)
        request_chunk(0, 64, ERROR_NONE, 0);
      wait_cycles(400);
      ring_read(1, 8'h04, status);
      free_pages = status[22:16];
    end
    $display("overflow: group 0 holds %0d free pages with its egress held", free_pages);

    // a long chunk runs out of pages at a subchunk boundary, another chunk at its first byte
    long_length = 64 * free_pages + 100;
    request_chunk(0, long_length, ERROR_NONE, 0);
    request_idles(0, 4);
    wait_cycles(long_length + 200);
    request_chunk(1, 50, ERROR_NONE, 0);
    request_idles(1, 4);
    wait_cycles(200);

    // 30-byte chunks on the whole group until chunks are lost for want of a queue entry
    length_min = 30;
    length_max = 30;
    set_traffic(1, 0, 5);
    for (int i = 0; i < 20; i++) begin
      wait_cycles(300);
      lost = 0;
      for (int link = 0; link < 6; link++) begin
        read_counter(link, COUNT_LOST, status);
        lost += status;
      end
      if (lost != 0)
        break;
    end
    if (lost == 0)
      fail("no chunk of group 0 was lost with the host stalled and every page taken");

    // everything at once, then recovery
    length_min = 41;
    length_max = 80;
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(600);
    set_traffic(0, 0, LINKS - 1);
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_cycles(1500);
    ready_mode = READY_ALWAYS;

    // a write to another register leaves the counters alone
    for (int group = 1; group <= 4; group++)
      ring_write(group, 8'h03, 16);
    finish_lossy_run();
    for (int link = 1; link < 6; link++) begin
      check_counter(link, COUNT_TRUNCATED, delivered_truncated[link], delivered_truncated[link]);
      check_counter(link, COUNT_LOST, lost_count[link], lost_count[link]);
    end

    // a write clears the counts
    for (int link = 0; link < 6; link++) begin
      if (delivered_truncated[link] != 0) begin
        ring_write(1, 8'h10 + 8 * link + COUNT_TRUNCATED, 0);
        check_counter(link, COUNT_TRUNCATED, 0, 0);
      end
      if (lost_count[link] != 0) begin
        ring_write(1, 8'h10 + 8 * link + COUNT_LOST, 0);
        check_counter(link, COUNT_LOST, 0, 0);
      end
    end

    // the two closes with no data
    if (tail_closes[0] == 0 || tail_close_length[0] != 64 * free_pages)
      fail($sformatf("link 0: the %0d-byte chunk was not closed truncated at %0d bytes by a trailer alone (%0d such closes, last at %0d bytes)",
                     long_length, 64 * free_pages, tail_closes[0], tail_close_length[0]));
    if (first_byte_closes[1] == 0)
      fail("link 1: no chunk truncated at its first byte");
  endtask

  task automatic run_stalls_busy();
    logic [31:0] status;
    longint      rise_cycle;
    longint      fall_cycle;
    int          in_use;
    int          departure;
    int          blocks_before;
    bit          busy_before;
    ring_read(0, 8'h03, status);
    $display("stalls_busy: STATUS %08h at idle", status);
    ring_write(0, 8'h01, 0);
    ring_write(0, 8'h02, 32'h0306);
    for (int group = 1; group <= 4; group++)
      ring_write(group, 8'h03, 0);
    ring_expect(0, 8'h02, 32'h0306);
    honor_busy = 1;
    valid_mode = VALID_RANDOM;
    valid_percent = 12;
    length_min = 41;
    length_max = 100;
    ready_mode = READY_NEVER;
    wait_cycles(40);
    set_traffic(1, 0, LINKS - 1);

    // blocks in use against link_busy while the buffer fills
    rise_cycle = -1;
    for (int i = 0; i < 80 && rise_cycle < 0; i++) begin
      busy_before = link_busy != 0;
      ring_read(0, 8'h03, status);
      in_use = status[4:0];
      if (link_busy != 0)
        rise_cycle = cycle_count;
      if (in_use >= 6) begin
        wait_cycles(6);
        if (link_busy != 24'hFF_FFFF)
          fail($sformatf("%0d blocks in use with BUSY_ON 6, link_busy %06h", in_use, link_busy));
        rise_cycle = cycle_count;
      end else if (busy_before && !status[8])
        fail($sformatf("link_busy %06h with %0d blocks in use and BUSY_ON 6", link_busy, in_use));
      if (in_use >= 7 && !status[8])
        fail($sformatf("STATUS %08h: %0d blocks in use without busy", status, in_use));
    end
    if (rise_cycle < 0)
      fail("link_busy never rose with the host stalled");

    // held busy while stalled, then drained with the blocks counted out
    wait_cycles(300);
    if (link_busy != 24'hFF_FFFF)
      fail($sformatf("link_busy %06h fell while the host was stalled", link_busy));
    set_traffic(0, 0, LINKS - 1);
    ring_write(0, 8'h01, 100);
    wait_cycles(400);
    ring_read(0, 8'h03, status);
    in_use = status[4:0];
    $display("stalls_busy: %0d blocks in use with the host stalled", in_use);
    if (in_use < 6 || !status[8])
      fail($sformatf("STATUS %08h with the host stalled", status));
    ring_read(1, 8'h04, status);
    if (status[22:16] != 64)
      fail($sformatf("group 0 has %0d free pages with every chunk in blocks", status[22:16]));
    blocks_before = block_first_row_cycle.size();
    ready_mode = READY_ALWAYS;
    fall_cycle = -1;
    for (int i = 0; i < 32 * 20 && fall_cycle < 0; i++) begin
      @(posedge clk);
      if (link_busy != 24'hFF_FFFF)
        fall_cycle = cycle_count;
    end
    wait_cycles(40);
    if (link_busy != 0)
      fail($sformatf("link_busy %06h after draining", link_busy));
    departure = blocks_before + in_use - 3;
    if (fall_cycle < 0 || block_last_row_cycle.size() <= departure)
      fail($sformatf("busy fall not seen (fall cycle %0d, %0d blocks left)", fall_cycle, block_last_row_cycle.size() - blocks_before));
    else if (fall_cycle < block_first_row_cycle[departure] || fall_cycle > block_last_row_cycle[departure] + 7)
      fail($sformatf("link_busy fell at cycle %0d; with %0d blocks in use and BUSY_OFF 3 the block leaving at cycles %0d to %0d should clear it",
                     fall_cycle, in_use, block_first_row_cycle[departure], block_last_row_cycle[departure]));

    // bursty host stalls with the sources holding back on busy
    valid_percent = 70;
    ready_mode = READY_BURSTS;
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(2000);
    set_traffic(0, 0, LINKS - 1);
    ready_mode = READY_ALWAYS;
    wait_drained(6000);
    check_delivery();

    // page threshold raises busy on its own group only
    ring_write(3, 8'h03, 100);
    wait_cycles(8);
    if (link_busy != 24'h03_F000)
      fail($sformatf("link_busy %06h with group 2's PAGE_THRESHOLD above its free pages", link_busy));
    ring_write(3, 8'h03, 16);
    wait_cycles(8);
    if (link_busy != 0)
      fail($sformatf("link_busy %06h after group 2's PAGE_THRESHOLD fell to 16", link_busy));
    check_top_counters();
    check_idle_status();
  endtask

  task automatic run_timeouts();
    longint idle_from;
    int     parts;
    int     pause_points [3];
    pause_points = '{19, 44, 50};
    ring_write(0, 8'h01, 120);
    ring_write(1, 8'h02, 60);
    wait_cycles(40);

    // a chunk flushed after CHUNK_TIMEOUT, resumed on a new page, then flushed twice more
    request_paused_chunk(0, 90, 19, 44, 50);
    foreach (pause_points[i]) begin
      parts = part_count[0];
      while (!paused[0])
        wait_cycles(1);
      idle_from = cycle_count;
      while (part_count[0] == parts && cycle_count < idle_from + 60 + 120 + 200)
        wait_cycles(1);
      if (part_count[0] == parts)
        fail($sformatf("link 0: open chunk not flushed after %0d idle cycles", cycle_count - idle_from));
      else if (part_cycle[0] < idle_from + 60 + 120)
        fail($sformatf("link 0: flushed data reached the host %0d cycles after the last byte", part_cycle[0] - idle_from));
      if (assembly_size[0] != pause_points[i] + 1)
        fail($sformatf("link 0: %0d bytes of the open chunk delivered after a flush, %0d sent", assembly_size[0], pause_points[i] + 1));
      pause_release[0] = 1;
      while (paused[0])
        wait_cycles(1);
    end
    request_idles(0, 4);
    wait_drained(2000);

    // no flush with CHUNK_TIMEOUT at zero
    ring_write(1, 8'h02, 0);
    request_paused_chunk(1, 60, 29, -1, -1);
    while (!paused[1])
      wait_cycles(1);
    parts = part_count[1];
    wait_cycles(700);
    if (part_count[1] != parts)
      fail("link 1: open chunk flushed with CHUNK_TIMEOUT at zero");
    pause_release[1] = 1;
    wait_drained(2000);
    ring_write(1, 8'h02, 512);

    // every group's open block closed by BLOCK_TIMEOUT, not before
    begin
      int group_parts [GROUPS];
      for (int group = 0; group < GROUPS; group++) begin
        group_parts[group] = part_count[6 * group + group + 1];
        request_chunk(6 * group + group + 1, 40, ERROR_NONE, 0);
      end
      for (int group = 0; group < GROUPS; group++)
        while (symbols_waiting(6 * group + group + 1) != 0 || requests_waiting(6 * group + group + 1) != 0)
          wait_cycles(1);
      idle_from = cycle_count;
      wait_cycles(120 + 250);
      for (int group = 0; group < GROUPS; group++) begin
        if (part_count[6 * group + group + 1] == group_parts[group])
          fail($sformatf("group %0d: open block not closed %0d cycles after its last chunk", group, cycle_count - idle_from));
        else if (part_cycle[6 * group + group + 1] < idle_from + 120)
          fail($sformatf("group %0d: block closed %0d cycles after its last chunk, BLOCK_TIMEOUT is 120", group,
                         part_cycle[6 * group + group + 1] - idle_from));
      end
    end

    // no block timeout with BLOCK_TIMEOUT at zero
    ring_write(0, 8'h01, 0);
    parts = part_count[7];
    request_chunk(7, 100, ERROR_NONE, 0);
    wait_cycles(900);
    if (part_count[7] != parts)
      fail("group 1 block closed with BLOCK_TIMEOUT at zero");
    ring_write(0, 8'h01, 64);
    wait_drained(1000);

    // back-to-back traffic with short timeouts
    ring_write(0, 8'h01, 40);
    for (int group = 1; group <= 4; group++)
      ring_write(group, 8'h02, 30);
    valid_mode = VALID_BURSTS;
    length_min = 20;
    length_max = 400;
    idle_min = 0;
    idle_max = 60;
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(2000);
    set_traffic(0, 0, LINKS - 1);
    wait_drained(6000);
    check_delivery();
    check_top_counters();
    check_idle_status();
  endtask

  task automatic run_long_chunks();
    allow_truncation = 1;
    ring_write(0, 8'h01, 200);
    valid_mode = VALID_RANDOM;
    valid_percent = 60;
    length_min = 200;
    length_max = 1200;
    honor_busy = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_cycles(40);
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(3500);
    set_traffic(0, 0, LINKS - 1);
    wait_drained(10000);
    check_delivery();
    $display("long chunks: %0d split subchunks, %0d chunks truncated", split_count, delivered_truncated.sum());
    if (split_count < 20)
      fail($sformatf("only %0d subchunks were split at a block end", split_count));
    for (int link = 0; link < LINKS; link += 6)
      check_counter(link, COUNT_TRUNCATED, delivered_truncated[link], delivered_truncated[link]);
    check_top_counters();
    check_idle_status();
  endtask

  task automatic run_ring();
    logic [31:0] result;
    int          status;
    bit          returned;
    logic [31:0] masks [5];
    logic [31:0] defaults [5];

    // identification and reset values
    ring_expect(0, 8'h00, 32'h4C44_0000);
    ring_expect(0, 8'h01, 4096);
    ring_expect(0, 8'h02, 32'h0A0C);
    ring_expect(0, 8'h03, 0);
    ring_expect(0, 8'h04, 0);
    ring_expect(0, 8'h05, 0);
    for (int group = 0; group < 4; group++) begin
      ring_expect(group + 1, 8'h00, 32'h4C44_0100 + group);
      ring_expect(group + 1, 8'h01, 32'h3F);
      ring_expect(group + 1, 8'h02, 512);
      ring_expect(group + 1, 8'h03, 16);
    end

    // every kind of error on every link
    ring_write(0, 8'h01, 200);
    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i <= link % 4; i++) begin
        request_symbol(link, random32(), 0);
        expect_event(link, COUNT_CODE, 1, 1);
        request_idles(link, 2);
      end
      request_chunk(link, 30, ERROR_CRC, random_range(2, 29));
      request_idles(link, 2);
      request_chunk(link, 30, ERROR_DISPARITY_PAIR, random_range(1, 27));
      request_idles(link, 2);
      request_chunk(link, 30, ERROR_CODE, random_range(1, 28));
      request_idles(link, 2);
      request_chunk(link, 30, ERROR_CONTROL, random_range(1, 28));
      request_idles(link, 2);
      request_chunk(link, 30, ERROR_NONE, 0);
      request_realign(link, REALIGN_RESTART);
      request_idles(link, 8);
    end
    wait_drained(3000);
    check_delivery();

    // a write clears each counter of group 0 and of link 19, so that only the realignments below are counted there
    for (int link = 0; link < LINKS; link++)
      if (link < 6 || link == 19) begin
        for (int counter = 0; counter < 7; counter++) begin
          ring_write(link / 6 + 1, 8'h10 + 8 * (link % 6) + counter, 32'hFFFF_FFFF);
          expected_low[link][counter] = 0;
          expected_high[link][counter] = 0;
        end
      end

    // lock lost and taken again, and every counter read back
    for (int link = 0; link < LINKS; link++) begin
      request_realign(link, REALIGN_SHARED_BIT);
      request_idles(link, 2);
      request_realign(link, REALIGN_HISTORY);
      request_idles(link, 8);
    end
    wait_drained(3000);
    check_delivery();
    for (int group = 1; group <= 4; group++)
      ring_write(group, 8'h02, 512);
    for (int link = 0; link < LINKS; link++)
      check_expected_counters(link);

    // read and write with the unused bits
    masks = '{32'h0, 32'hFFFF, 32'h1F1F, 32'h0, 32'h0};
    for (int address = 1; address <= 2; address++) begin
      ring_write(0, address, 32'hFFFF_FFFF);
      ring_expect(0, address, masks[address]);
      ring_write(0, address, 32'h5A5A_A5A5);
      ring_expect(0, address, 32'h5A5A_A5A5 & masks[address]);
    end
    ring_write(0, 8'h01, 4096);
    ring_write(0, 8'h02, 32'h0A0C);
    masks = '{32'h0, 32'h3F, 32'hFFFF, 32'h7F, 32'h0};
    defaults = '{32'h0, 32'h3F, 512, 16, 32'h0};
    for (int group = 0; group < 4; group++)
      for (int address = 1; address <= 3; address++) begin
        ring_write(group + 1, address, 32'hFFFF_FFFF);
        ring_expect(group + 1, address, masks[address]);
        if (group == 0) begin
          ring_write(group + 1, address, 32'hA5A5_5A5A);
          ring_expect(group + 1, address, 32'hA5A5_5A5A & masks[address]);
        end
        ring_write(group + 1, address, defaults[address]);
      end

    // writes to read-only registers are ignored
    ring_write(0, 8'h00, 32'h1234_5678);
    ring_expect(0, 8'h00, 32'h4C44_0000);
    ring_write(0, 8'h03, 32'h1234_5678);
    ring_expect(0, 8'h03, 0);
    ring_write(3, 8'h00, 32'h1234_5678);
    ring_expect(3, 8'h00, 32'h4C44_0102);
    ring_write(3, 8'h04, 32'h1234_5678);
    ring_expect(3, 8'h04, 32'h0040_003F);

    // addresses with no register, nodes that do not exist
    foreach (masks[i]) begin
      int node;
      int address;
      node = i;
      address = (i == 0) ? 8'h06 : (i == 1 ? 8'h05 : (i == 2 ? 8'h17 : (i == 3 ? 8'h40 : 8'hFF)));
      ring_access(0, node, address, 0, status, result, returned);
      if (status != 3)
        fail($sformatf("read of node %0d address %02h: status %0d, expected 3", node, address, status));
      ring_access(1, node, address, 32'hFFFF_FFFF, status, result, returned);
      if (status != 3)
        fail($sformatf("write to node %0d address %02h: status %0d, expected 3", node, address, status));
    end
    for (int node = 5; node < 8; node++) begin
      ring_access(0, node, 8'h00, 32'hCAFE_0000 + node, status, result, returned);
      if (status != 0 || result != 32'hCAFE_0000 + node)
        fail($sformatf("frame to node %0d came back with status %0d data %08h", node, status, result));
    end

    // a frame that already carries a status passes every node unchanged, and writes nothing
    for (int node = 0; node <= 4; node++) begin
      logic [55:0] answer;
      logic [55:0] frame;
      frame = {32'h0000_0001 + node, 8'h02, 8'(node), 4'(node % 3 + 1), 4'h1};
      ring_frame(frame, 7, returned, answer);
      if (!returned || answer != frame)
        fail($sformatf("frame %014h with a status came back as %014h", frame, answer));
      ring_expect(node, 8'h02, node == 0 ? 32'h0A0C : 512);
    end

    // frames of the wrong length are dropped whole
    begin
      logic [55:0] answer;
      ring_frame({32'h0000_0000, 8'h01, 8'd1, 8'h01}, 6, returned, answer);
      if (returned)
        fail("a six-byte frame came back");
      ring_frame({32'h0000_0000, 8'h01, 8'd1, 8'h01}, 8, returned, answer);
      if (returned)
        fail("an eight-byte frame came back");
      ring_expect(1, 8'h01, 32'h3F);
    end

    check_delivery();
    ring_write(0, 8'h04, 0);
    ring_expect(0, 8'h04, 0);
    check_idle_status();
  endtask

  task automatic run_resets();
    logic [31:0] result;
    int          status;
    bit          returned;
    ring_write(0, 8'h01, 200);
    ring_write(2, 8'h02, 300);
    valid_mode = VALID_RANDOM;
    valid_percent = 80;
    length_min = 41;
    length_max = 90;
    idle_min = 4;
    idle_max = 8;
    honor_busy = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_cycles(40);
    set_traffic(1, 0, LINKS - 1);

    // core reset alone, at its minimum length, with busy high on every link and an access right after it
    wait_cycles(random_range(700, 1000));
    for (int group = 1; group <= 4; group++)
      ring_write(group, 8'h03, 127);
    wait_cycles(4);
    if (link_busy != 24'hFF_FFFF)
      fail($sformatf("link_busy %06h with PAGE_THRESHOLD above the free pages of every group", link_busy));
    if (blocks_received == blocks_at_reset || host_stall_cycles == stalls_at_reset)
      fail("no block and no host stall before the core reset, so its clear of BLOCKS and HOST_STALLS goes unseen");
    pulse_reset(1, 0, 100.0);
    ring_access(0, 2, 8'h02, 0, status, result, returned);
    if (!(status == 2 || (status == 1 && result == 512)))
      fail($sformatf("read right after the core reset: status %0d, CHUNK_TIMEOUT %0d", status, result));
    ring_expect(0, 8'h01, 4096);
    ring_expect(2, 8'h02, 512);
    expect_counting_since_reset();
    ring_write(0, 8'h01, 200);
    wait_cycles(800);

    // ring reset alone, during a frame and then with a frame in the first cycle after it
    ring_write(2, 8'h02, 300);
    wait_cycles(300);
    fork
      ring_access(1, 2, 8'h02, 300, status, result, returned);
      begin
        wait_ring_cycles(random_range(3, 30));
        pulse_reset(0, 1, 100.0);
      end
    join
    ring_flush();
    wait_cycles(300);
    pulse_reset(0, 1, 100.0);
    ring_access(1, 2, 8'h02, 777, status, result, returned);
    if (returned)
      fail($sformatf("frame sent in the first cycle after the ring reset came back with status %0d", status));
    ring_flush();
    wait_ring_cycles(4);
    ring_expect(2, 8'h02, 300);
    ring_expect(0, 8'h01, 200);
    wait_cycles(600);

    // both together, the ring reset up to 40 ns behind
    fork
      pulse_reset(1, 0, 100.0);
      begin
        #(random_range(0, 40));
        pulse_reset(0, 1, 100.0);
      end
    join
    wait_ring_cycles(5);
    ring_expect(0, 8'h01, 4096);
    ring_write(0, 8'h01, 200);
    wait_cycles(700);
    pulse_reset(1, 1, 100.0);
    wait_ring_cycles(5);
    ring_write(0, 8'h01, 200);
    wait_cycles(700);

    set_traffic(0, 0, LINKS - 1);
    ready_mode = READY_ALWAYS;
    wait_drained(8000);
    check_delivery();
    check_idle_status();

    // counters hold only what followed the last core reset
    check_top_counters();
    for (int link = 0; link < LINKS; link += 11)
      check_counter(link, COUNT_CHUNKS, delivered_good[link] - good_at_reset[link], delivered_good[link] - good_at_reset[link]);
  endtask

  // while traffic runs, a counter read lies between the counts before and after the access
  task automatic expect_counting_since_reset();
    logic [31:0] result;
    longint      low;
    low = blocks_received - blocks_at_reset;
    ring_read(0, 8'h04, result);
    if (result < low || result > blocks_received - blocks_at_reset)
      fail($sformatf("BLOCKS reads %0d after the core reset, %0d to %0d blocks were received since", result, low,
                     blocks_received - blocks_at_reset));
    low = host_stall_cycles - stalls_at_reset;
    ring_read(0, 8'h05, result);
    if (result < low || result > host_stall_cycles - stalls_at_reset)
      fail($sformatf("HOST_STALLS reads %0d after the core reset, %0d to %0d stall cycles were seen since", result, low,
                     host_stall_cycles - stalls_at_reset));
  endtask

  // Resets across the register handshake. The addressed node raises its request 11 ring_clk cycles after
  // the previous node did (node 0 after 275 ns), counted from the ring_clk edge on which the access starts.
  // The handshake then takes about eight ring_clk cycles, and each sweep checks that it saw both outcomes.
  function automatic real request_ns(int node);
    return 275.0 * (node + 1);
  endfunction

  task automatic access_under_reset(input bit core, input bit ring, input real offset, input bit write, input int node,
                                    input int address, input logic [31:0] data, output int status,
                                    output logic [31:0] result, output bit returned);
    @(posedge ring_clk);
    fork
      ring_access(write, node, address, data, status, result, returned);
      begin
        #(offset);
        pulse_reset(core, ring, 100.0);
      end
    join
    if (ring) begin
      ring_flush();
      wait_ring_cycles(4);
    end
  endtask

  // core reset asserted in each clk cycle from 200 ns before the request to 200 ns after it, alternately
  // during a read of ID and a write of CHUNK_TIMEOUT; each read follows a read of another value
  task automatic sweep_core_reset(input int node);
    logic [31:0] result;
    logic [31:0] value;
    logic [31:0] identity;
    int          status;
    bit          returned;
    int          points;
    int          no_response;
    int          done;
    int          landed;
    real         offset;
    identity = node == 0 ? 32'h4C44_0000 : 32'h4C44_0100 + node - 1;
    no_response = 0;
    done = 0;
    landed = 0;
    points = int'(400.0 / period_ns) + 1;
    for (int point = 0; point < points; point++) begin
      offset = request_ns(node) - 200.0 + point * period_ns;
      if (point % 2 == 0) begin
        access_under_reset(1, 0, offset, 0, node, 8'h00, 0, status, result, returned);
        if (!returned || !(status == 2 || (status == 1 && result == identity)))
          fail($sformatf("core reset at %0.1f ns of a read of node %0d: returned %0d status %0d data %08h", offset, node,
                         returned, status, result));
        no_response += status == 2;
        done += status == 1;
      end else begin
        value = 16'h2000 + point;
        access_under_reset(1, 0, offset, 1, node, node == 0 ? 8'h01 : 8'h02, value, status, result, returned);
        if (!returned || !(status == 1 || status == 2))
          fail($sformatf("core reset at %0.1f ns of a write to node %0d: returned %0d status %0d", offset, node, returned, status));
        ring_read(node, node == 0 ? 8'h01 : 8'h02, result);
        if (result != value && result != (node == 0 ? 4096 : 512))
          fail($sformatf("core reset at %0.1f ns of a write to node %0d: register reads %04h, written %04h", offset, node,
                         result, value));
        if (status == 2 && result == value)
          fail($sformatf("core reset at %0.1f ns of a write to node %0d: no response returned but the write landed", offset, node));
        landed += result == value;
      end
    end
    $display("core reset across node %0d's handshake: %0d points, %0d reads done, %0d with no response, %0d writes kept",
             node, points, done, no_response, landed);
    if (done == 0 || no_response == 0 || landed == 0)
      fail("core reset sweep did not cross the handshake");
  endtask

  // ring reset, or both resets, asserted in each clk cycle from one ring_clk cycle before the request until the
  // node sends the frame on; both resets must leave the register at its reset value
  task automatic sweep_ring_reset(input bit core, input int node);
    logic [31:0] result;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] reset_value;
    int          address;
    int          status;
    bit          returned;
    int          points;
    int          landed;
    int          missed;
    real         offset;
    address = node == 0 ? 8'h01 : 8'h02;
    reset_value = node == 0 ? 4096 : 512;
    landed = 0;
    missed = 0;
    ring_read(node, address, previous);
    points = int'(225.0 / period_ns) + 1;
    for (int point = 0; point < points; point++) begin
      offset = request_ns(node) - 25.0 + point * period_ns;
      value = 16'h1000 + point;
      access_under_reset(core, 1, offset, 1, node, address, value, status, result, returned);
      ring_read(node, address, result);
      if (core && result != reset_value)
        fail($sformatf("both resets at %0.1f ns of a write to node %0d: register reads %04h, not its reset value", offset,
                       node, result));
      if (!core && returned && status == 1 && result != value)
        fail($sformatf("ring reset at %0.1f ns of a write to node %0d: status 1 returned but the register reads %04h", offset,
                       node, result));
      if (!core && result != value && result != previous)
        fail($sformatf("ring reset at %0.1f ns of a write to node %0d: register reads %04h, neither %04h nor %04h", offset,
                       node, result, previous, value));
      landed += result == value;
      missed += result != value;
      previous = result;
    end
    if (core)
      $display("both resets across node %0d's handshake: %0d points, %0d writes landed", node, points, landed);
    else
      $display("ring reset across node %0d's handshake: %0d points, %0d writes landed", node, points, landed);
    if (!core && (landed == 0 || missed == 0))
      fail("ring reset sweep did not cross the handshake");
  endtask

  task automatic measure_access(output int span);
    logic [31:0] result;
    longint      start;
    start = ring_cycle_count;
    ring_read(4, 8'h00, result);
    span = ring_cycle_count - start + 2;
    $display("one access to node 4 takes %0d ring_clk cycles", span);
  endtask

  task automatic run_reset_ring_access();
    logic [31:0] result;
    logic [31:0] value;
    logic [31:0] previous;
    int          status;
    bit          returned;
    int          span;
    ring_write(0, 8'h01, 200);
    measure_access(span);

    // ring reset in every fourth ring_clk cycle of a write to group 3, which lands whole or not at all
    ring_read(4, 8'h02, previous);
    for (int cycle = 0; cycle < span; cycle += 4) begin
      value = 16'h3000 + cycle;
      access_under_reset(0, 1, cycle * 25.0 + random_range(1, 24), 1, 4, 8'h02, value, status, result, returned);
      ring_read(4, 8'h02, result);
      if (returned && status == 1 && result != value)
        fail($sformatf("ring reset at cycle %0d of a write: status 1 returned but CHUNK_TIMEOUT reads %04h", cycle, result));
      if (result != value && result != previous)
        fail($sformatf("ring reset at cycle %0d of a write: CHUNK_TIMEOUT reads %04h, neither %04h nor %04h", cycle, result,
                       previous, value));
      previous = result;
    end

    // a read returns the right data or nothing
    for (int cycle = 2; cycle < span; cycle += 8) begin
      access_under_reset(0, 1, cycle * 25.0 + random_range(1, 24), 0, 3, 8'h00, 0, status, result, returned);
      if (returned && status == 1 && result != 32'h4C44_0102)
        fail($sformatf("ring reset at cycle %0d of a read: ID reads %08h", cycle, result));
    end

    // each clk cycle of the top's handshake, then the configuration is untouched
    sweep_ring_reset(0, 0);
    ring_write(0, 8'h01, 200);
    for (int node = 1; node <= 4; node++) begin
      ring_expect(node, 8'h01, 32'h3F);
      ring_expect(node, 8'h03, 16);
    end
    ring_expect(0, 8'h02, 32'h0A0C);

    // a frame in the first cycle after a ring reset is ignored
    ring_read(1, 8'h02, previous);
    @(posedge ring_clk);
    #(random_range(1, 20));
    pulse_reset(0, 1, 100.0);
    ring_access(1, 1, 8'h02, 901, status, result, returned);
    if (returned)
      fail("frame sent in the first cycle after a ring reset came back");
    ring_flush();
    wait_ring_cycles(4);
    ring_expect(1, 8'h02, previous);

    // traffic still flows
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(600);
    set_traffic(0, 0, LINKS - 1);
    ring_write(0, 8'h01, 100);
    wait_drained(4000);
    check_delivery();
    check_idle_status();
  endtask

  task automatic run_reset_core_access();
    logic [31:0] result;
    int          status;
    bit          returned;

    // each clk cycle of group 0's handshake, with the core reset and with both resets
    sweep_core_reset(1);
    ring_expect(1, 8'h01, 32'h3F);
    ring_expect(1, 8'h03, 16);
    sweep_ring_reset(1, 2);
    ring_expect(2, 8'h01, 32'h3F);

    // an access in the first cycle after a core reset
    pulse_reset(1, 0, 100.0);
    ring_access(1, 1, 8'h02, 900, status, result, returned);
    if (!returned || !(status == 1 || status == 2))
      fail($sformatf("access right after a core reset: returned %0d status %0d", returned, status));
    ring_read(1, 8'h02, result);
    if (result != (status == 1 ? 900 : 512))
      fail($sformatf("access right after a core reset: status %0d and CHUNK_TIMEOUT %0d", status, result));

    // traffic still flows
    ring_write(0, 8'h01, 100);
    set_traffic(1, 0, LINKS - 1);
    wait_cycles(600);
    set_traffic(0, 0, LINKS - 1);
    wait_drained(4000);
    check_delivery();
    check_idle_status();
  endtask

  // clocks
  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(3.7);
    forever #(12.5) ring_clk = ~ring_clk;
  end

  // watchdog
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish in 3 ms");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    build_tables();
    build_crc_table();
    check_tables();
    check_crc();
    for (int link = 0; link < LINKS; link++) begin
      line_count[link] = random_range(0, 9);
      line_offset[link] = line_count[link];
      line_bits[link] = 0;
      encoder_disparity[link] = random32() % 2;
      rate_phase[link] = random_range(0, 46);
      chunk_number[link] = random32();
    end
    ring_in_frame = 0;
    ring_in_data = 0;
    host_ready = 0;
    link_symbol = 0;
    link_valid = 0;
    scoreboard_reset();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    start_up();
    ring_flush();
    scoreboard_reset();
    for (int link = 0; link < LINKS; link++)
      resync[link] = 0;
    case (test_name)
      "workload": run_sustained(1);
      "rate_1g": run_sustained(0);
      "short_chunks": run_short_chunks();
      "errors": run_errors();
      "overflow": run_overflow();
      "stalls_busy": run_stalls_busy();
      "timeouts": run_timeouts();
      "long_chunks": run_long_chunks();
      "ring": run_ring();
      "resets": run_resets();
      "reset_ring_access": run_reset_ring_access();
      "reset_core_access": run_reset_core_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d blocks received in %0d cycles", blocks_received, cycle_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
