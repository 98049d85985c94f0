`timescale 1ns/1ps

package link_tx_flit_pkg;

  typedef logic [2047:0] flit_t;
  typedef logic [511:0] word_t;

  localparam int CRC_BYTES = 240;
  localparam int UNITS = 7;
  localparam logic [63:0] CRC_POLY_REFLECTED = 64'hC96C5795D7870F42;

  // register reset values
  localparam int REPLAY_TIMEOUT_RESET = 1024;
  localparam int REPLAY_LIMIT_RESET = 4;
  localparam int CREDIT_LIMIT_RESET = 2048;

  // crc-64/xz
  function automatic logic [63:0] crc64_update(input logic [63:0] crc, input logic [7:0] data);
    logic [63:0] value;
    value = crc ^ {56'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ CRC_POLY_REFLECTED : value >> 1;
    return value;
  endfunction

  function automatic logic [63:0] flit_crc(input flit_t flit);
    logic [63:0] crc;
    crc = '1;
    for (int b = 0; b < CRC_BYTES; b++)
      crc = crc64_update(crc, flit[8*b +: 8]);
    return ~crc;
  endfunction

  function automatic logic [63:0] flit_crc_field(input flit_t flit);
    return flit[1920 +: 64];
  endfunction

  // gf(2^8), polynomial 0x11d, alpha 0x02
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input logic [7:0] a, input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < exponent; i++)
      result = gf_multiply(result, a);
    return result;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    return gf_power(a, 254);
  endfunction

  // interleaved codes: byte b is position b/3 of code b%3
  function automatic int fec_length(input int code);
    return code == 2 ? 84 : 85;
  endfunction

  function automatic logic [15:0] fec_syndromes(input flit_t flit, input int code);
    logic [7:0] plain_sum;
    logic [7:0] weighted_sum;
    logic [7:0] symbol;
    plain_sum = 0;
    weighted_sum = 0;
    for (int k = fec_length(code) - 1; k >= 0; k--) begin
      symbol = flit[8*(3*k + code) +: 8];
      plain_sum ^= symbol;
      weighted_sum = gf_times_alpha(weighted_sum) ^ symbol;
    end
    return {weighted_sum, plain_sum};
  endfunction

  function automatic bit fec_clean(input flit_t flit);
    for (int code = 0; code < 3; code++)
      if (fec_syndromes(flit, code) != 0)
        return 0;
    return 1;
  endfunction

  // fills the two check positions of every code
  function automatic flit_t fec_encode(input flit_t flit);
    flit_t result;
    int length;
    logic [7:0] plain_sum;
    logic [7:0] weighted_sum;
    logic [7:0] symbol;
    logic [7:0] alpha_first;
    logic [7:0] check_first;
    logic [7:0] check_second;
    result = flit;
    for (int code = 0; code < 3; code++) begin
      length = fec_length(code);
      plain_sum = 0;
      weighted_sum = 0;
      for (int k = length - 3; k >= 0; k--) begin
        symbol = result[8*(3*k + code) +: 8];
        plain_sum ^= symbol;
        weighted_sum = gf_times_alpha(weighted_sum) ^ symbol;
      end
      alpha_first = gf_power(8'h02, length - 2);
      check_second = gf_multiply(weighted_sum ^ gf_multiply(plain_sum, alpha_first),
                                 gf_inverse(gf_multiply(alpha_first, 8'h03)));
      check_first = plain_sum ^ check_second;
      result[8*(3*(length - 2) + code) +: 8] = check_first;
      result[8*(3*(length - 1) + code) +: 8] = check_second;
    end
    return result;
  endfunction

  function automatic flit_t flit_seal(input flit_t flit);
    flit_t result;
    result = flit;
    result[1920 +: 64] = flit_crc(result);
    result[2047:2032] = 0;
    return fec_encode(result);
  endfunction

  // header fields
  function automatic bit hdr_data(input flit_t flit);
    return flit[0];
  endfunction

  function automatic logic [11:0] hdr_seq(input flit_t flit);
    return flit[12:1];
  endfunction

  function automatic logic [11:0] hdr_ack(input flit_t flit);
    return flit[24:13];
  endfunction

  function automatic logic [7:0] hdr_nak_count(input flit_t flit);
    return flit[32:25];
  endfunction

  function automatic logic [11:0] hdr_nak_seq(input flit_t flit);
    return flit[44:33];
  endfunction

  function automatic logic [3:0] hdr_credit_vc(input flit_t flit, input int entry);
    return entry == 0 ? flit[48:45] : flit[68:65];
  endfunction

  function automatic logic [15:0] hdr_credit_count(input flit_t flit, input int entry);
    return entry == 0 ? flit[64:49] : flit[84:69];
  endfunction

  function automatic bit hdr_unit_valid(input flit_t flit, input int unit);
    return flit[85 + 5*unit];
  endfunction

  function automatic logic [3:0] hdr_unit_vc(input flit_t flit, input int unit);
    return flit[86 + 5*unit +: 4];
  endfunction

  function automatic logic [255:0] flit_unit(input flit_t flit, input int unit);
    return flit[128 + 256*unit +: 256];
  endfunction

  // status word fields
  function automatic logic [63:0] status_word(input logic [1:0] kind, input logic [11:0] ack,
                                              input logic [7:0] nak_count, input logic [11:0] nak_seq,
                                              input bit credit_valid, input logic [3:0] credit_vc,
                                              input logic [15:0] credit_count);
    logic [63:0] word;
    word = 0;
    word[11:0] = ack;
    word[19:12] = nak_count;
    word[31:20] = nak_seq;
    word[35:32] = credit_vc;
    word[51:36] = credit_count;
    word[52] = credit_valid;
    word[63:62] = kind;
    return word;
  endfunction

  // advance-only rule for cumulative fields
  function automatic bit advances(input int unsigned new_value, input int unsigned old_value, input int width);
    int unsigned range;
    int unsigned delta;
    range = 1 << width;
    delta = (new_value - old_value) & (range - 1);
    return delta >= 1 && delta <= range / 2 - 1;
  endfunction

  function automatic int unsigned modular_delta(input int unsigned new_value, input int unsigned old_value,
                                                input int width);
    return (new_value - old_value) & ((1 << width) - 1);
  endfunction

endpackage
