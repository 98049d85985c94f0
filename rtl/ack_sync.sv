module ack_sync (
  input  logic        clk_fab,
  input  logic        fab_link_rst,
  input  logic [11:0] last_ack,
  output logic [11:0] fab_next_seq,

  input  logic        clk_tx,
  input  logic        tx_link_rst,
  input  logic [11:0] tx_next_seq,
  output logic [11:0] ack_seq
);

  // ack counter steps once per CK_FAB cycle, so its Gray code changes one bit at a time
  logic [11:0] ack_count;
  logic [11:0] ack_count_next;
  logic [11:0] ack_gray;
  logic [11:0] ack_gray_tx;

  assign ack_count_next = (ack_count != last_ack) ? ack_count + 12'd1 : ack_count;

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      ack_count <= 12'd4095;
      ack_gray <= 12'd4095 ^ (12'd4095 >> 1);
    end else begin
      ack_count <= ack_count_next;
      ack_gray <= ack_count_next ^ (ack_count_next >> 1);
    end
  end

  // next sequence number, Gray coded in CK_TX
  logic [11:0] next_gray;
  logic [11:0] next_gray_fab;

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      next_gray <= '0;
    end else begin
      next_gray <= tx_next_seq ^ (tx_next_seq >> 1);
    end
  end

  for (genvar b = 0; b < 12; b++) begin : g_bit
    sync_bit u_ack_sync (.clk(clk_tx), .d(ack_gray[b]), .q(ack_gray_tx[b]));
    sync_bit u_next_sync (.clk(clk_fab), .d(next_gray[b]), .q(next_gray_fab[b]));
  end

  function automatic logic [11:0] gray_to_binary(input logic [11:0] gray);
    logic [11:0] binary;
    binary[11] = gray[11];
    for (int b = 10; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      ack_seq <= 12'd4095;
    end else begin
      ack_seq <= gray_to_binary(ack_gray_tx);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      fab_next_seq <= '0;
    end else begin
      fab_next_seq <= gray_to_binary(next_gray_fab);
    end
  end

endmodule
