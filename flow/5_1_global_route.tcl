source [file join [file dirname [info script]] load.tcl]

read_ungated_libraries $::env(CORNERS)
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE_CELLS)
# The delay cells carry xp in their names and fall under the platform's list.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]

# signals on M2 to M7, clocks from M4; the M7 tracks kept for the crossbar are
# routing blockages from the floorplan, so the router sees only the rest of M7
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing

# The port budgets take their reference register from the clock arrivals (the register
# nearest the mean), so the constraints are read once the routes' parasitics are in, as
# the ECO rounds and sign-off read them.
read_constraints constraints/full.sdc
puts "before repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_cells {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict incr added [[$inst getMaster] getName]
    }
  }
  return $added
}

# Re-route what detailed placement moved after a repair.
proc legalize {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

set_placement_padding -global -left 1 -right 1

# slew, capacitance and fanout with the routed wires
set before [cell_names]
repair_design -slew_margin 10 -cap_margin 10
puts "design repair cells: [new_cells $before]"
legalize 5_1_congestion_design.rpt

# setup in FULL
set before [cell_names]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
puts "setup repair cells: [new_cells $before]"
legalize 5_1_congestion_setup.rpt

# hold, with scan_en free so that the shift paths are seen
# First in FULL, then with both PHY clocks on the CK_TX registers for what only HALF
# has. The first pass is needed because with both clocks on, the bound between CK_TXF
# and CK_TXH caps the setup room of the scan input ports' paths, and the repair left
# them 24 ps short. The margin is 12 ps, because on the first routed pass two replay
# SRAM data inputs repaired to 5 ps missed hold at FF by 2.6 ps at sign-off.
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set before [cell_names]
repair_timing -hold -hold_margin 12 -max_utilization 75
puts "hold repair cells, FULL: [new_cells $before]"
unset_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]
report_worst_slack -min -digits 1
set before [cell_names]
repair_timing -hold -hold_margin 12 -max_utilization 75
puts "hold repair cells, both clocks: [new_cells $before]"
set_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]
set_case_analysis 0 [get_ports scan_en]
legalize 5_1_congestion_hold.rpt

optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints

puts "after repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_guides $::env(REPORTS_DIR)/../objects/5_1_route.guide
write_db $::env(FLOW_OUTPUT)
