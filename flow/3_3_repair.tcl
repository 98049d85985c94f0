source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
read_constraints constraints/full.sdc
check_constraints

# a buffer at every port pin, before any parasitics are estimated
buffer_ports_at_pins

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# slew, capacitance and fanout at both corners, then setup at the slow corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

check_placement -verbose

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT)
