module tx_clock_mux (
  input  logic ck_txf,
  input  logic ck_txh,
  input  logic ck_scan,
  input  logic scan_mode,
  input  logic rst_tx_n,
  input  logic select_half,
  output logic clk_tx,
  output logic full_enable,
  output logic half_enable
);

  logic scan_mode_n;
  logic clear_n;
  logic ck_txf_n;
  logic ck_txh_n;
  logic select_n;
  logic select;
  logic full_want;
  logic half_want;
  logic full_stage1_n;
  logic half_stage1_n;
  logic tie_high;

  TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));

  // rst_tx_n clears both enables at once and can cut a CK_TX pulse short, which is
  // accepted because every CK_TX register is then in reset. scan_mode holds both low.
  INVx1_ASAP7_75t_R u_scan_inv (.A(scan_mode), .Y(scan_mode_n));
  AND2x2_ASAP7_75t_R u_clear (.A(rst_tx_n), .B(scan_mode_n), .Y(clear_n));

  // select register on CK_TX
  DFFASRHQNx1_ASAP7_75t_R u_select (
    .CLK   (clk_tx),
    .D     (select_half),
    .RESETN(clear_n),
    .SETN  (tie_high),
    .QN    (select_n)
  );
  INVx1_ASAP7_75t_R u_select_inv (.A(select_n), .Y(select));

  // the enable flops take the inverted source clock, so each enable changes only while its clock is low
  INVx2_ASAP7_75t_R u_full_clock_inv (.A(ck_txf), .Y(ck_txf_n));
  INVx2_ASAP7_75t_R u_half_clock_inv (.A(ck_txh), .Y(ck_txh_n));

  // full rate enable
  NOR2x1_ASAP7_75t_R u_full_want (.A(select), .B(half_enable), .Y(full_want));

  DFFASRHQNx1_ASAP7_75t_R u_full_sync_stage1 (
    .CLK   (ck_txf_n),
    .D     (full_want),
    .RESETN(clear_n),
    .SETN  (tie_high),
    .QN    (full_stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_full_sync_stage2 (
    .CLK   (ck_txf_n),
    .D     (full_stage1_n),
    .RESETN(tie_high),
    .SETN  (clear_n),
    .QN    (full_enable)
  );

  // half rate enable
  NOR2x1_ASAP7_75t_R u_half_want (.A(select_n), .B(full_enable), .Y(half_want));

  DFFASRHQNx1_ASAP7_75t_R u_half_sync_stage1 (
    .CLK   (ck_txh_n),
    .D     (half_want),
    .RESETN(clear_n),
    .SETN  (tie_high),
    .QN    (half_stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_half_sync_stage2 (
    .CLK   (ck_txh_n),
    .D     (half_stage1_n),
    .RESETN(tie_high),
    .SETN  (clear_n),
    .QN    (half_enable)
  );

  // one gate level from every source clock to CK_TX
  AO222x2_ASAP7_75t_R u_mux (
    .A1(ck_txf),
    .A2(full_enable),
    .B1(ck_txh),
    .B2(half_enable),
    .C1(ck_scan),
    .C2(scan_mode),
    .Y (clk_tx)
  );

endmodule
