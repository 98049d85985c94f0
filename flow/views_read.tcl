source [file join [file dirname [info script]] views_load.tcl]

# A fresh session with the written netlist, one corner's SPEF and the mode's SDC alone.
# The SDC must source no file and read without a warning, every driver must take its
# parasitics from the SPEF, and at SS the worst and total negative slacks must be those
# of the final database with the mode's own constraints (views_sdc.tcl).
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_DIR)/link_tx_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M.*$} $text line]} {
  puts "\[ERROR\] $sdc sources a file: $line"
  exit 1
}
read_view_netlist $corner
read_cleanly [list read_sdc $sdc]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "\[ERROR\] no parasitic annotation summary"
  exit 1
}
# A driver whose net has no load pin (an unread input) has no wire to annotate.
set bare 0
set listed [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $annotation] 1] \n]
foreach name [lmap line $listed {string trim $line}] {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr bare
  }
}
if {[llength $listed] != $unannotated || $unannotated - $bare + $partial > 0} {
  puts "\[ERROR\] [expr {$unannotated - $bare}] loaded drivers without parasitics and $partial partly without"
  exit 1
}

# the timing of the final database
set figures [timing_figures]
set compared ""
if {$corner eq "SS"} {
  set file [open $::env(REPORTS_DIR)/sdc_$mode.txt]
  set reference [string trim [read $file]]
  close $file
  if {[llength $reference] != 4} {
    puts "\[ERROR\] no timing figures in $::env(REPORTS_DIR)/sdc_$mode.txt"
    exit 1
  }
  # Rounding to the written three digits can move a total by a thousandth.
  foreach value $figures expected $reference name {setup_wns setup_tns hold_wns hold_tns} {
    if {abs($value - $expected) > max(0.05, 0.001 * abs($expected))} {
      puts "\[ERROR\] $name is $value ps here and $expected ps on the final database"
      exit 1
    }
  }
  set compared ", as on the final database"
}

# input slews
# The slew that each input's driving cell gives at this corner, for the timing model,
# which is made without the driving cells.
set slews [open $::env(OBJECTS_DIR)/input_slews_${mode}_$corner.sdc w]
set inputs 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    if {$slew eq "" || $slew <= 0} {
      puts "\[ERROR\] input $name has no $edge slew from a driving cell"
      exit 1
    }
    puts $slews "set_input_transition -$edge [format %.3f $slew] \[get_ports {$name}\]"
  }
  incr inputs
}
close $slews

set report [open $::env(REPORTS_DIR)/read_${mode}_$corner.txt w]
puts $report "$mode at $corner: netlist, SPEF and SDC read cleanly, every loaded driver annotated ($bare without a load), slews of $inputs inputs"
puts $report "setup worst and total negative slack [lrange $figures 0 1] ps, hold [lrange $figures 2 3] ps$compared"
close $report
