--- a/tests/clock_pulse_tb.sv
+++ b/tests/clock_pulse_tb.sv
@@ -150,7 +150,7 @@
   end
 
   // each mux enable may change only while its own clock is low, which is what the
-  // multicycle paths on the enables at the AO222 inputs assume
+  // multicycle paths on the enables at the NAND2 inputs assume
   logic full_enable_probe;
   logic half_enable_probe;
 
