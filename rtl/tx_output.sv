module tx_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         tx_valid_clr_n,

  input  logic         frame_load,
  input  logic [511:0] out_word,
  input  logic [511:0] replay_word,
  input  logic         replay_valid,
  input  logic         hold_quiet,

  output logic         tx_valid,
  output logic [511:0] tx_data,
  output logic         tx_flit_done
);

  // output register takes the word loaded into out_word at the previous edge
  logic frame_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_new <= 1'b0;
    end else begin
      frame_new <= frame_load;
    end
  end

  always_ff @(posedge clk or negedge tx_valid_clr_n) begin
    if (!tx_valid_clr_n) begin
      tx_valid <= 1'b0;
    end else if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= frame_new || replay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      tx_data <= replay_word;
    end else if (frame_new) begin
      tx_data <= out_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_flit_done <= 1'b1;
    end else begin
      tx_flit_done <= hold_quiet && !frame_new && !replay_valid;
    end
  end

endmodule
