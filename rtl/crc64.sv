module crc64 (
  input  logic         clk,
  input  logic         rst,

  input  logic [511:0] header_word,

  input  logic [511:0] frame_word,
  input  logic         frame_valid,
  input  logic [1:0]   frame_index,
  input  logic         frame_data,
  input  logic [11:0]  frame_seq,

  output logic [511:0] crc_word,
  output logic         crc_valid,
  output logic [1:0]   crc_index,
  output logic         crc_data,
  output logic [11:0]  crc_seq
);

  // CRC-64/XZ, reflected, so bit 0 of a word is the first bit on the line
  localparam logic [63:0] POLY_REFLECTED = 64'hC96C5795D7870F42;

  // each row is built in its own generate block from the transposed step, because one
  // 32768-bit constant table made the event simulators far slower.
  function automatic logic [63:0] step_transposed(input logic [63:0] row);
    step_transposed = {row[62:0], ^(row & POLY_REFLECTED)};
  endfunction

  function automatic logic [63:0] step_back_transposed(input logic [63:0] row);
    step_back_transposed = {row[0] ^ (^(row[63:1] & POLY_REFLECTED[62:0])), row[63:1]};
  endfunction

  // word bits that feed state bit i after a 512-bit word
  function automatic logic [511:0] word_row(input int i);
    logic [63:0] row;
    row = 64'd1 << i;
    for (int t = 0; t < 512; t++) begin
      word_row[511 - t] = ^(row & POLY_REFLECTED);
      row = step_transposed(row);
    end
  endfunction

  // state bits that feed state bit i after a number of zero bits, or before them
  function automatic logic [63:0] state_row(input int i, input int bits, input bit backward);
    state_row = 64'd1 << i;
    for (int t = 0; t < bits; t++) begin
      state_row = backward ? step_back_transposed(state_row) : step_transposed(state_row);
    end
  endfunction

  // partial sums at the header stage, one for each 128-bit lane. they are added in the next
  // stage, which has the slack, so that the XOR trees behind the header mux stay shallow.
  logic [3:0][63:0] word_sum;
  logic [3:0][63:0] lane_sum;

  logic [63:0]  partial;
  logic [63:0]  state;
  logic [63:0]  state_shifted;
  logic [63:0]  final_state;
  logic [63:0]  final_partial;
  logic [63:0]  first_state;

  for (genvar i = 0; i < 64; i++) begin : g_bit
    localparam logic [511:0] WORD_ROW = word_row(i);
    localparam logic [63:0]  SHIFT_512_ROW = state_row(i, 512, 1'b0);
    localparam logic [63:0]  SHIFT_384_ROW = state_row(i, 384, 1'b0);
    localparam logic [63:0]  UNSHIFT_128_ROW = state_row(i, 128, 1'b1);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign word_sum[lane][i] = ^(WORD_ROW[128*lane +: 128] & header_word[128*lane +: 128]);
    end
    assign state_shifted[i] = ^(SHIFT_512_ROW & state);
    assign final_state[i] = ^(SHIFT_384_ROW & state);
    assign final_partial[i] = ^(UNSHIFT_128_ROW & partial);
    assign first_state[i] = ^SHIFT_512_ROW;
  end

  always_ff @(posedge clk) begin
    lane_sum <= word_sum;
  end

  // word 3 is covered only up to byte 239, so its last lane is left out
  assign partial = lane_sum[0] ^ lane_sum[1] ^ lane_sum[2] ^ ((frame_index == 2'd3) ? 64'd0 : lane_sum[3]);

  // running state and final value
  logic [63:0] state_next;
  logic [63:0] crc_value;

  assign state_next = (frame_index == 2'd0) ? first_state ^ partial : state_shifted ^ partial;
  assign crc_value = ~(final_state ^ final_partial);

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (frame_index == 2'd3) begin
      crc_word <= {frame_word[511:448], crc_value, frame_word[383:0]};
    end else begin
      crc_word <= frame_word;
    end
    crc_index <= frame_index;
    crc_data <= frame_data;
    crc_seq <= frame_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= frame_valid;
    end
  end

endmodule
