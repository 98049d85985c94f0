module nak_sync (
  input  logic        clk_fab,
  input  logic        fab_link_rst,
  input  logic        nak_take,
  input  logic [11:0] nak_take_seq,

  input  logic        clk_tx,
  input  logic        tx_link_rst,
  output logic        nak_valid,
  output logic [11:0] nak_seq
);

  // held pair in CK_FAB
  logic [1:0]  nak_gray;
  logic [1:0]  seen_gray_fab;
  logic [11:0] held_seq;
  logic        crossing;

  assign crossing = nak_gray != seen_gray_fab;

  // a NAK that comes while the previous one is crossing is merged into it, and the older
  // flit is kept, because a replay from the older flit also sends the newer one again.
  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      nak_gray <= '0;
      held_seq <= '0;
    end else if (nak_take && !crossing) begin
      nak_gray <= {nak_gray[0], !nak_gray[1]};
      held_seq <= nak_take_seq;
    end
  end

  // count into CK_TX and back
  logic [1:0] nak_gray_tx;
  logic [1:0] seen_gray;

  for (genvar b = 0; b < 2; b++) begin : g_bit
    sync_bit u_count_sync (.clk(clk_tx), .d(nak_gray[b]), .q(nak_gray_tx[b]));
    sync_bit u_seen_sync (.clk(clk_fab), .d(seen_gray[b]), .q(seen_gray_fab[b]));
  end

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      seen_gray <= '0;
    end else begin
      seen_gray <= nak_gray_tx;
    end
  end

  assign nak_valid = (nak_gray_tx != seen_gray) && !tx_link_rst;

  logic [11:0] nak_seq_tx;

  // the flit is registered in CK_TX, so the crossing ends here and not at replay_ctrl's stall
  // gate. no cycle is added: held_seq changes on the CK_FAB edge that changes nak_gray,
  // nak_gray_tx follows on the second CK_TX edge after it at the earliest, and the 941 ps bound
  // settles held_seq here by that edge. the load stops while nak_valid is high, when held_seq is
  // steady anyway, so that the capture is qualified by the synchronized count.
  always_ff @(posedge clk_tx) begin
    if (!nak_valid) begin
      nak_seq_tx <= held_seq;
    end
  end

  assign nak_seq = nak_seq_tx;

endmodule
