`timescale 1ns / 1ps

module tx_crc_fec_tb;

  localparam int MAX_WORDS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [511:0] source [MAX_WORDS];
  int           word_count;
  int           position;
  int           out_file;
  string        in_name;
  string        out_name;

  logic [511:0] header_word;
  logic [1:0]   header_index;
  logic         header_valid;
  logic [511:0] frame_word;
  logic         frame_valid;
  logic [1:0]   frame_index;

  logic [511:0] crc_word;
  logic         crc_valid;
  logic [1:0]   crc_index;
  logic         crc_data;
  logic [11:0]  crc_seq;
  logic [511:0] out_word;
  logic         out_valid;
  logic [1:0]   out_index;

  crc64 u_crc64 (
    .clk         (clk),
    .rst         (rst),
    .header_word (header_word),
    .frame_word  (frame_word),
    .frame_valid (frame_valid),
    .frame_index (frame_index),
    .frame_data  (1'b1),
    .frame_seq   (12'd0),
    .crc_word    (crc_word),
    .crc_valid   (crc_valid),
    .crc_index   (crc_index),
    .crc_data    (crc_data),
    .crc_seq     (crc_seq)
  );

  fec_encoder u_fec_encoder (
    .clk        (clk),
    .rst        (rst),
    .header_word(header_word),
    .frame_index(frame_index),
    .crc_word   (crc_word),
    .crc_valid  (crc_valid),
    .crc_index  (crc_index),
    .out_word   (out_word),
    .out_valid  (out_valid),
    .out_index  (out_index)
  );

  // header stage register, as in the packer
  always_ff @(posedge clk) begin
    frame_word <= header_word;
    frame_index <= header_index;
    frame_valid <= header_valid && !rst;
  end

  assign header_valid = position < word_count;
  assign header_word = header_valid ? source[position] : '0;
  assign header_index = 2'(position);

  always_ff @(posedge clk) begin
    if (!rst && header_valid) begin
      position <= position + 1;
    end
    if (out_valid) begin
      $fwrite(out_file, "%h\n", out_word);
    end
  end

  initial begin
    if (!$value$plusargs("in=%s", in_name)) begin
      $fatal(1, "no +in file");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out file");
    end
    if (!$value$plusargs("words=%d", word_count)) begin
      $fatal(1, "no +words count");
    end
    $readmemh(in_name, source);
    out_file = $fopen(out_name, "w");
    position = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (word_count + 10) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

endmodule
