source [file join [file dirname [info script]] views_load.tcl]

# The mode's constraints are read on the final database with the SS parasitics, as
# sign-off reads them, and written out with every value in place. Each port budget then
# refers to the register nearest the mean clock arrival at SS. One corner is loaded,
# because with several a clock behind the tx clock mux takes the slow latency at the
# fast corner too.
set mode $::env(VIEWS_MODE)
foreach file [view_libraries SS] {
  read_liberty $file
}
read_db $::env(FLOW_INPUT)
read_cleanly [list read_spef $::env(VIEWS_DIR)/link_tx_SS.spef]
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
read_constraints $sdc_dir/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# the mode's timing as read, for the fresh read of the written files
set figures [open $::env(REPORTS_DIR)/sdc_$mode.txt w]
puts $figures [timing_figures]
close $figures

# Three digits in picoseconds keep the periods as given (941.176 ps). With four, 941 ps
# comes back as 940.9999.
set sdc $::env(VIEWS_DIR)/link_tx_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc
