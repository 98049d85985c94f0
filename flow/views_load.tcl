source [file join [file dirname [info script]] load.tcl]

# Liberty of each corner, named as sign-off names them. The sequential libraries are
# read from their copies without the clock gates' condition, as in the stages from the
# global route on.
proc view_libraries {corner} {
  set variable [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  return [lmap file [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {ungated_library $file}]
}

# Any warning while reading means a name or a value that did not take, as in
# read_constraints, so the session stops there.
proc read_cleanly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed || [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]} {
    puts "\[ERROR\] $command did not read cleanly $message"
    exit 1
  }
}

# the written netlist and one corner's parasitics, in a session of one corner
proc read_view_netlist {corner} {
  foreach file [view_libraries $corner] {
    read_liberty $file
  }
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
  read_cleanly [list read_verilog $::env(VIEWS_DIR)/link_tx.v]
  read_cleanly [list link_design link_tx]
  read_cleanly [list read_spef $::env(VIEWS_DIR)/link_tx_$corner.spef]
}

# worst and total negative slack of setup and hold, in ps
proc timing_figures {} {
  set figures {}
  foreach side {max min} {
    lappend figures [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  return $figures
}
