source [file join [file dirname [info script]] load.tcl]

read_ungated_libraries $::env(CORNERS)
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE_CELLS)
# The delay cells carry xp in their names and fall under the platform's list.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
if {![grt::have_routes]} {
  puts "\[ERROR\] the database has no global routes"
  exit 1
}

# SHIFT hold
# The global-route stage repairs hold with the FULL constraints and scan_en free. Shift
# adds the tester's port budgets on CK_SCAN, so its input and output hold misses are
# repaired here, before detailed routing. The constraints are read once the routes'
# parasitics are in (reason in 5_1_global_route.tcl).
estimate_parasitics -global_routing
read_constraints constraints/shift.sdc
puts "before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set_placement_padding -global -left 1 -right 1
set count [llength [get_cells *]]
repair_timing -hold -hold_margin 12 -max_utilization 75
puts "hold repair cells: [expr {[llength [get_cells *]] - $count}]"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_shift_hold_congestion.rpt
estimate_parasitics -global_routing

optimize_mirroring
check_placement -verbose
global_connect
check_supplies

puts "after repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(FLOW_OUTPUT)
