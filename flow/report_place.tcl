source [file join [file dirname [info script]] load.tcl]

# slow corner alone, one mode
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(FLOW_INPUT)
read_constraints constraints/$::env(FLOW_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -format full -fields {fanout}
report_design_area
