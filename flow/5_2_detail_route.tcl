source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints constraints/full.sdc
if {![grt::have_routes]} {
  puts "\[ERROR\] the database has no global routes"
  exit 1
}

# Filler and decap cells go in before the router, so that its checker sees them and no
# decap is set against a finished wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The router takes the layers of the global routes: signals M2 to M7, clocks M4 to M7.
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -save_guide_updates -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.log
if {![design_is_routed]} {
  puts "\[ERROR\] the design has unrouted nets"
  exit 1
}
global_connect
check_supplies
report_design_area

write_db $::env(FLOW_OUTPUT)
