module fec_encoder (
  input  logic         clk,
  input  logic         rst,

  input  logic [511:0] header_word,

  input  logic [1:0]   frame_index,

  input  logic [511:0] crc_word,
  input  logic         crc_valid,
  input  logic [1:0]   crc_index,

  output logic [511:0] out_word,
  output logic         out_valid,
  output logic [1:0]   out_index
);

  // GF(2^8), polynomial 0x11D, alpha = 0x02
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    gf_mul = 8'd0;
    shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        gf_mul = gf_mul ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
  endfunction

  function automatic logic [7:0] gf_power(input logic [7:0] base, input int exponent);
    logic [7:0] square;
    gf_power = 8'd1;
    square = base;
    for (int k = 0; k < 8; k++) begin
      if (exponent[k]) begin
        gf_power = gf_mul(gf_power, square);
      end
      square = gf_mul(square, square);
    end
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    alpha_power = gf_power(8'h02, exponent % 255);
  endfunction

  // constant weights
  function automatic logic [22*8-1:0] position_table();
    for (int j = 0; j < 22; j++) begin
      position_table[8*j +: 8] = alpha_power(j);
    end
  endfunction

  function automatic logic [12*8-1:0] offset_table();
    for (int w = 0; w < 4; w++) begin
      for (int r = 0; r < 3; r++) begin
        offset_table[8*(3*w + r) +: 8] = alpha_power((64*w + r) / 3);
      end
    end
  endfunction

  function automatic logic [8*8-1:0] crc_byte_table();
    for (int t = 0; t < 8; t++) begin
      crc_byte_table[8*t +: 8] = alpha_power(80 + t / 3);
    end
  endfunction

  localparam logic [22*8-1:0] POSITION_WEIGHT = position_table();
  localparam logic [12*8-1:0] OFFSET_WEIGHT = offset_table();
  localparam logic [8*8-1:0]  CRC_BYTE_WEIGHT = crc_byte_table();
  localparam logic [7:0]      UNSHIFT_83 = alpha_power(255 - 83);
  localparam logic [7:0]      UNSHIFT_82 = alpha_power(255 - 82);
  localparam logic [7:0]      ONE_PLUS_ALPHA_INVERSE = gf_power(8'h03, 254);

  // byte i of a word belongs to code (index + i) mod 3, at position (64 index + i) div 3
  function automatic logic [7:0] word_byte(input logic [511:0] word, input int i);
    word_byte = word[8*i +: 8];
  endfunction

  // partial sums at the header stage, by byte residue within the word
  logic [2:0][7:0] residue_sum;
  logic [2:0][7:0] residue_weighted;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      logic [7:0] plain;
      logic [7:0] weighted;
      plain = 8'd0;
      weighted = 8'd0;
      for (int j = 0; j < 22; j++) begin
        if (3*j + r < 64) begin
          plain = plain ^ word_byte(header_word, 3*j + r);
          weighted = weighted ^ gf_mul(word_byte(header_word, 3*j + r), POSITION_WEIGHT[8*j +: 8]);
        end
      end
      residue_sum[r] <= plain;
      residue_weighted[r] <= weighted;
    end
  end

  // per-code sums over the flit, one word per cycle at the CRC final stage
  logic [2:0][7:0] code_sum;
  logic [2:0][7:0] code_weighted;
  logic [2:0][7:0] word_sum;
  logic [2:0][7:0] word_weighted;

  always_comb begin
    word_sum = '0;
    word_weighted = '0;
    for (int w = 0; w < 4; w++) begin
      if (frame_index == 2'(w)) begin
        for (int r = 0; r < 3; r++) begin
          word_sum[(w + r) % 3] = residue_sum[r];
          word_weighted[(w + r) % 3] = gf_mul(residue_weighted[r], OFFSET_WEIGHT[8*(3*w + r) +: 8]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_index == 2'd0) begin
      code_sum <= word_sum;
      code_weighted <= word_weighted;
    end else begin
      code_sum <= code_sum ^ word_sum;
      code_weighted <= code_weighted ^ word_weighted;
    end
  end

  // CRC bytes 240 to 247 and the check bytes
  logic [2:0][7:0] final_sum;
  logic [2:0][7:0] final_weighted;
  logic [2:0][7:0] check_low;
  logic [2:0][7:0] check_high;

  always_comb begin
    final_sum = code_sum;
    final_weighted = code_weighted;
    for (int t = 0; t < 8; t++) begin
      final_sum[t % 3] = final_sum[t % 3] ^ word_byte(crc_word, 48 + t);
      final_weighted[t % 3] = final_weighted[t % 3] ^ gf_mul(word_byte(crc_word, 48 + t), CRC_BYTE_WEIGHT[8*t +: 8]);
    end
  end

  // code c has its check bytes at positions p and p+1 (p = 83, 83, 82)
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] unshift;
      unshift = (c == 2) ? UNSHIFT_82 : UNSHIFT_83;
      check_high[c] = gf_mul(final_sum[c] ^ gf_mul(final_weighted[c], unshift), ONE_PLUS_ALPHA_INVERSE);
      check_low[c] = final_sum[c] ^ check_high[c];
    end
  end

  // word 3 bytes 56 to 61 hold bytes 248 to 253
  always_ff @(posedge clk) begin
    if (crc_index == 2'd3) begin
      out_word <= {16'd0, check_high[1], check_high[0], check_high[2], check_low[1], check_low[0], check_low[2], crc_word[447:0]};
    end else begin
      out_word <= crc_word;
    end
    out_index <= crc_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= crc_valid;
    end
  end

endmodule
