module fab_clock_root (
  input  logic ck_fab,
  input  logic ck_scan,
  input  logic scan_mode,
  output logic clk_fab
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_inv (.A(scan_mode), .Y(scan_mode_n));

  AO22x2_ASAP7_75t_R u_mux (
    .A1(ck_fab),
    .A2(scan_mode_n),
    .B1(ck_scan),
    .B2(scan_mode),
    .Y (clk_fab)
  );

endmodule
