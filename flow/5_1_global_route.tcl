source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints constraints/full.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}

# signals on M2 to M7, clocks from M4; the M7 tracks kept for the crossbar are
# routing blockages from the floorplan, so the router sees only the rest of M7
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(FLOW_OUTPUT)
