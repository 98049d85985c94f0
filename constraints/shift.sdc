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

# functional data inputs of the scan flops
# With scan_en held at 1 the SDFH cells store !SI whatever D is (next_state
# (!D*!SE)+(!D*!SI)+(SE*!SI) in the cell's Liberty, read from QN), so D is never captured
# while shifting. The cell also carries an unconditional hold check on D, which would
# time the functional paths, the clock-domain crossings among them, between trees that
# differ by 150 ps. Only that hold check is cut, only from registers and only on scan
# flops; SI, the SRAM pins, every non-scan register and every input port stay timed. Before the flow swaps in the scan flops
# the netlist has none, and nothing is cut.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
if {[llength $scan_data]} {
  # D is not captured while scan_en is 1, so the hold check from registers to it is cut;
  # SI and the ports keep theirs
  set_false_path -hold -from [all_registers] -to $scan_data
}
