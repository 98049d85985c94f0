source constraints/clocks.sdc
create_clock -name CK_SCAN -period 10000 [get_ports ck_scan]
set_clock_uncertainty -setup 100 [get_clocks CK_SCAN]
set_clock_uncertainty -hold 8 [get_clocks CK_SCAN]

# scan shift, every register on CK_SCAN
set_case_analysis 1 [get_ports scan_mode]
# shift, not capture
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_fab_n rst_tx_n}]
# The PHY clocks still run to the mux's own enable synchronizers, which scan_mode holds
# low, so neither passes the mux.
set_disable_timing -from A1 -to Y [get_cells u_tx_clock_mux.u_mux]
# as above, for the half-rate clock
set_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]

source constraints/environment.sdc
source constraints/tx_clock_mux.sdc

# tester
# A quarter of the shift period is left to the tester on each side.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival CK_SCAN]
set inputs [get_ports -filter "direction == input" {fab_in_* st_* scan_in*}]
set_input_delay {*}$tester -max 2500 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 2500 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# The select register reaches the mux's own enable synchronizers, and the enables reach
# their synchronizers in rate_ctrl, across CK_SCAN and the PHY clocks. Those paths are
# bounded to a CK_TXF period.
set_max_delay -ignore_clock_latency 941 -from [get_clocks CK_SCAN] -to [get_clocks {CK_TXF CK_TXH}]
set_max_delay -ignore_clock_latency 941 -from [get_clocks {CK_TXF CK_TXH}] -to [get_clocks CK_SCAN]
# synchronized, so no hold requirement
set_false_path -hold -from [get_clocks CK_SCAN] -to [get_clocks {CK_TXF CK_TXH}]
set_false_path -hold -from [get_clocks {CK_TXF CK_TXH}] -to [get_clocks CK_SCAN]
