--- a/rtl/tx_clock_mux.sv
+++ b/rtl/tx_clock_mux.sv
@@ -21,6 +21,9 @@
   logic full_stage1_n;
   logic half_stage1_n;
   logic tie_high;
+  logic full_clock_n;
+  logic half_clock_n;
+  logic scan_clock_n;
 
   TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));
 
@@ -81,15 +84,10 @@
     .QN    (half_enable)
   );
 
-  // one gate level from every source clock to CK_TX
-  AO222x2_ASAP7_75t_R u_mux (
-    .A1(ck_txf),
-    .A2(full_enable),
-    .B1(ck_txh),
-    .B2(half_enable),
-    .C1(ck_scan),
-    .C2(scan_mode),
-    .Y (clk_tx)
-  );
+  // two gate levels from every source clock to CK_TX
+  NAND2x1_ASAP7_75t_R u_full_nand (.A(ck_txf), .B(full_enable), .Y(full_clock_n));
+  NAND2x1_ASAP7_75t_R u_half_nand (.A(ck_txh), .B(half_enable), .Y(half_clock_n));
+  NAND2x1_ASAP7_75t_R u_scan_nand (.A(ck_scan), .B(scan_mode), .Y(scan_clock_n));
+  NAND3x1_ASAP7_75t_R u_mux_nand (.A(full_clock_n), .B(half_clock_n), .C(scan_clock_n), .Y(clk_tx));
 
 endmodule
