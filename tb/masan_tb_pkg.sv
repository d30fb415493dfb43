package masan_tb_pkg;

  // WORD FIELDS
  localparam int TAG_MARKER = 3;

  localparam int KIND_START_LO = 0;
  localparam int KIND_START_HI = 1;
  localparam int KIND_STOP = 2;
  localparam int KIND_OVERFLOW = 3;
  localparam int KIND_ERROR = 4;
  localparam int KIND_PAD = 5;

  // REGISTER ADDRESSES
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_REGION_BASE = 10'h010;
  localparam logic [9:0] REG_REGION_LEN = 10'h014;
  localparam logic [9:0] REG_RECORDED_LEN = 10'h018;
  localparam logic [9:0] REG_SEG_SIZE = 10'h01C;
  localparam logic [9:0] REG_WATERMARK = 10'h020;
  localparam logic [9:0] REG_EVENTS = 10'h024;
  localparam logic [9:0] REG_STALLS = 10'h028;

  localparam logic [31:0] ID_VALUE = 32'h4D52_5045;

  localparam logic [31:0] CTRL_REC_ARM = 32'h1;
  localparam logic [31:0] CTRL_REP_ARM = 32'h2;
  localparam logic [31:0] CTRL_DROP = 32'h4;
  localparam logic [31:0] CTRL_STOP = 32'h8;

  localparam int CAUSE_STOP = 0;
  localparam int CAUSE_OVERFLOW = 1;
  localparam int CAUSE_ERROR = 2;
  localparam int CAUSE_DOUBLE = 3;
  localparam int CAUSE_RESET = 4;
  localparam int CAUSE_READ_ERROR = 5;
  localparam int CAUSE_END_OF_DATA = 6;

  // GRAY CODE
  function automatic logic [4:0] bin2gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray2bin(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // EXTENDED HAMMING (64,57)
  // Data bit i sits at codeword position i + 1 + (number of check positions below it).
  function automatic logic [56:0] hamming_mask(input int check);
    logic [56:0] mask;
    int position;
    int index;
    mask = '0;
    index = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[check];
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [56:0] MASK0 = hamming_mask(0);
  localparam logic [56:0] MASK1 = hamming_mask(1);
  localparam logic [56:0] MASK2 = hamming_mask(2);
  localparam logic [56:0] MASK3 = hamming_mask(3);
  localparam logic [56:0] MASK4 = hamming_mask(4);
  localparam logic [56:0] MASK5 = hamming_mask(5);

  function automatic logic [5:0] hamming_check(input logic [56:0] data);
    return {^(data & MASK5), ^(data & MASK4), ^(data & MASK3), ^(data & MASK2), ^(data & MASK1), ^(data & MASK0)};
  endfunction

  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [63:0] word;
    word = {1'b0, hamming_check(data), data};
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Result: 0 clean, 1 corrected, 2 double error
  function automatic int secded_decode(input logic [63:0] word, output logic [56:0] data);
    logic [5:0] syndrome;
    int position;
    int below;
    data = word[56:0];
    syndrome = word[62:57] ^ hamming_check(word[56:0]);
    if (syndrome == 0 && !(^word)) begin
      return 0;
    end
    if (^word == 1'b0) begin
      return 2;
    end
    position = int'(syndrome);
    if ((position & (position - 1)) != 0) begin
      below = 0;
      while ((1 << below) <= position) begin
        below++;
      end
      data[position - below - 1] = ~data[position - below - 1];
    end
    return 1;
  endfunction

  // WORD BUILDERS
  function automatic logic [56:0] marker_word(input int kind, input int domain, input logic [15:0] delta,
                                               input logic [29:0] payload);
    logic [56:0] data;
    data = '0;
    data[1:0] = 2'(TAG_MARKER);
    data[17:2] = delta;
    data[21:18] = 4'(kind);
    data[23:22] = 2'(domain);
    data[53:24] = payload;
    return data;
  endfunction

  function automatic int word_tag(input logic [56:0] data);
    return int'(data[1:0]);
  endfunction

  function automatic int word_delta(input logic [56:0] data);
    return int'(data[17:2]);
  endfunction

  function automatic int word_kind(input logic [56:0] data);
    return int'(data[21:18]);
  endfunction

  function automatic int word_marker_domain(input logic [56:0] data);
    return int'(data[23:22]);
  endfunction

  function automatic logic [29:0] word_payload(input logic [56:0] data);
    return data[53:24];
  endfunction

  function automatic bit word_pre(input logic [56:0] data);
    return data[54];
  endfunction

  function automatic string word_text(input logic [56:0] data);
    if (data[1:0] == 2'(TAG_MARKER)) begin
      return $sformatf("marker kind %0d domain %0d delta %0d payload %h", data[21:18], data[23:22], data[17:2],
                       data[53:24]);
    end
    return $sformatf("tag %0d delta %0d advance %h pre %0d fault %0d quiet %0d", data[1:0], data[17:2],
                     data[53:18], data[54], data[55], data[56]);
  endfunction

  // TRAFFIC HASH
  function automatic logic [31:0] mix(input logic [31:0] seed, input int a, input int b, input int c);
    logic [31:0] h;
    h = seed ^ (32'(a) * 32'h9E37_79B9) ^ (32'(b) * 32'h85EB_CA6B) ^ (32'(c) * 32'hC2B2_AE35);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

endpackage
