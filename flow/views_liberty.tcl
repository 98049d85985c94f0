source [file join [file dirname [info script]] views_load.tcl]

# Each session has one corner, because with several loaded the model of the fast corner
# takes the clock-to-output of the slow one.
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
read_view_netlist $corner

# The model is made without the SDC's driving cells, with the slew that each one gives
# at this corner instead (from views_read.tcl). A driving cell's delay would be counted
# into every arc of its port, the clock ports' into every clock arc, and the parent
# times its own drivers into the pin capacitance of the model. write_timing_model sets
# the port delays, loads and derates aside by itself.
set in [open $::env(VIEWS_DIR)/link_tx_$mode.sdc]
set sdc [file join $::env(OBJECTS_DIR) link_tx_${mode}_$corner.model.sdc]
set out [open $sdc w]
set dropped 0
foreach line [split [read $in] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} {
  puts "\[ERROR\] no driving cell in the $mode constraints"
  exit 1
}
read_cleanly [list read_sdc $sdc]
read_cleanly [list read_sdc $::env(OBJECTS_DIR)/input_slews_${mode}_$corner.sdc]

set lib $::env(VIEWS_DIR)/link_tx_${mode}_$corner.lib
write_timing_model -library_name link_tx_${mode}_$corner -cell_name link_tx $lib
