source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
read_constraints constraints/full.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# one tie cell for each load, placed with the rest
repair_tie_fanout -separation 5 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 5 [join $::env(TIEHI_CELL_AND_PORT) /]

global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_db $::env(FLOW_OUTPUT)
