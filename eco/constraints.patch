--- a/constraints/tx_clock_mux.sdc
+++ b/constraints/tx_clock_mux.sdc
@@ -1,22 +1,27 @@
-# Each enable may change only while its own clock is low at the mux, so it must be set up
-# before the rising edge and held past the falling edge. OpenSTA infers no clock gating
-# check on an AO222, so these data checks stand in for it.
-set_data_check -rise_from [get_pins u_tx_clock_mux.u_mux/A1] -to [get_pins u_tx_clock_mux.u_mux/A2] -setup 0
-set_data_check -fall_from [get_pins u_tx_clock_mux.u_mux/A1] -to [get_pins u_tx_clock_mux.u_mux/A2] -hold 0
-set_data_check -rise_from [get_pins u_tx_clock_mux.u_mux/B1] -to [get_pins u_tx_clock_mux.u_mux/B2] -setup 0
-set_data_check -fall_from [get_pins u_tx_clock_mux.u_mux/B1] -to [get_pins u_tx_clock_mux.u_mux/B2] -hold 0
+# Each enable may change only while its own clock is low at its NAND2, so it must be set up
+# before the rising edge and held past the falling edge. OpenSTA infers that clock gating
+# check only where the NAND2 passes its clock on to CK_TX and the enable's own arc to the
+# output is live, so these data checks stand in for it on both enables in every mode.
+set_data_check -rise_from [get_pins u_tx_clock_mux.u_full_nand/A] -to [get_pins u_tx_clock_mux.u_full_nand/B] -setup 0
+set_data_check -fall_from [get_pins u_tx_clock_mux.u_full_nand/A] -to [get_pins u_tx_clock_mux.u_full_nand/B] -hold 0
+set_data_check -rise_from [get_pins u_tx_clock_mux.u_half_nand/A] -to [get_pins u_tx_clock_mux.u_half_nand/B] -setup 0
+set_data_check -fall_from [get_pins u_tx_clock_mux.u_half_nand/A] -to [get_pins u_tx_clock_mux.u_half_nand/B] -hold 0
 
 # A data check is zero-cycle. The enables leave their synchronizers on the falling edge, so
 # setup moves to the next rising edge and hold to that same falling edge.
-set_multicycle_path -setup 1 -through [get_pins {u_tx_clock_mux.u_mux/A2 u_tx_clock_mux.u_mux/B2}]
+set_multicycle_path -setup 1 -through [get_pins {u_tx_clock_mux.u_full_nand/B u_tx_clock_mux.u_half_nand/B}]
 # hold on the launching falling edge
-set_multicycle_path -hold -1 -through [get_pins {u_tx_clock_mux.u_mux/A2 u_tx_clock_mux.u_mux/B2}]
+set_multicycle_path -hold -1 -through [get_pins {u_tx_clock_mux.u_full_nand/B u_tx_clock_mux.u_half_nand/B}]
 
-# Past the mux an enable only starts or stops clock edges. Its arcs to the output are cut
+# The data checks replace the inferred check, which would time the selected enable twice
+# if its arc below were restored. The NAND3 joins clocks alone and has no enable.
+set_disable_inferred_clock_gating [get_cells {u_tx_clock_mux.u_full_nand u_tx_clock_mux.u_half_nand u_tx_clock_mux.u_mux_nand}]
+
+# Past its NAND2 an enable only starts or stops clock edges. Its arc to the output is cut
 # so that it does not reach the registers as a second clock.
-set_disable_timing -from A2 -to Y [get_cells u_tx_clock_mux.u_mux]
+set_disable_timing -from B -to Y [get_cells u_tx_clock_mux.u_full_nand]
 # as above, for the half-rate enable
-set_disable_timing -from B2 -to Y [get_cells u_tx_clock_mux.u_mux]
+set_disable_timing -from B -to Y [get_cells u_tx_clock_mux.u_half_nand]
 
 # The two PHY clocks meet only at the mux's own enable synchronizers, each enable
 # sampled on the other clock's falling edge. Those paths are bounded to a CK_TXF period.
--- a/constraints/full.sdc
+++ b/constraints/full.sdc
@@ -5,12 +5,12 @@
 set_case_analysis 0 [get_ports scan_mode]
 # no shift in functional mode
 set_case_analysis 0 [get_ports scan_en]
-# CK_TXH still clocks the mux's own half-rate enable synchronizer, but its arc through the
-# mux is cut so that CK_TXF alone reaches CK_TX. A clock sense stop would let CK_TXH on
-# as data and give every CK_TX register a second clock.
-set_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]
+# CK_TXH still clocks the mux's own half-rate enable synchronizer, but its arc through
+# u_half_nand is cut so that CK_TXF alone reaches CK_TX. A clock sense stop would let
+# CK_TXH on as data and give every CK_TX register a second clock.
+set_disable_timing -from A -to Y [get_cells u_tx_clock_mux.u_half_nand]
 
 source constraints/environment.sdc
-source constraints/tx_clock_mux.sdc
+source build/eco/src/constraints/tx_clock_mux.sdc
 source constraints/interfaces.sdc
 source constraints/crossings.sdc
--- a/constraints/half.sdc
+++ b/constraints/half.sdc
@@ -5,12 +5,12 @@
 set_case_analysis 0 [get_ports scan_mode]
 # no shift in functional mode
 set_case_analysis 0 [get_ports scan_en]
-# CK_TXF still clocks the mux's own full-rate enable synchronizer, but its arc through the
-# mux is cut so that CK_TXH alone reaches CK_TX. A clock sense stop would let CK_TXF on
-# as data and give every CK_TX register a second clock.
-set_disable_timing -from A1 -to Y [get_cells u_tx_clock_mux.u_mux]
+# CK_TXF still clocks the mux's own full-rate enable synchronizer, but its arc through
+# u_full_nand is cut so that CK_TXH alone reaches CK_TX. A clock sense stop would let
+# CK_TXF on as data and give every CK_TX register a second clock.
+set_disable_timing -from A -to Y [get_cells u_tx_clock_mux.u_full_nand]
 
 source constraints/environment.sdc
-source constraints/tx_clock_mux.sdc
+source build/eco/src/constraints/tx_clock_mux.sdc
 source constraints/interfaces.sdc
 source constraints/crossings.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -10,13 +10,13 @@
 # The tester holds both resets released while it shifts.
 set_case_analysis 1 [get_ports {rst_fab_n rst_tx_n}]
 # The PHY clocks still run to the mux's own enable synchronizers, which scan_mode holds
-# low, so neither passes the mux.
-set_disable_timing -from A1 -to Y [get_cells u_tx_clock_mux.u_mux]
+# low, so neither passes its NAND2.
+set_disable_timing -from A -to Y [get_cells u_tx_clock_mux.u_full_nand]
 # as above, for the half-rate clock
-set_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]
+set_disable_timing -from A -to Y [get_cells u_tx_clock_mux.u_half_nand]
 
 source constraints/environment.sdc
-source constraints/tx_clock_mux.sdc
+source build/eco/src/constraints/tx_clock_mux.sdc
 
 # tester
 # A quarter of the shift period is left to the tester on each side.
