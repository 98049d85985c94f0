source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] split_loads.tcl]

# One round of timing repair on the routed database, in one mode at one corner, as
# sign-off times them: a session has one corner's libraries and parasitics, since with
# several loaded a clock behind the tx clock mux takes the slow latency at the fast
# corner too, and a round then repairs hold misses that sign-off does not see. (The
# FULL round of the second pass, with both corners, the stock libraries and the
# constraints read before the extraction, read -23.8 ps where sign-off read +5.4 ps;
# which of the three made the difference was not measured.) The slow
# corner repairs setup, the fast corner hold, and both the slew limit. The nets of cells
# that were added, resized or moved lose their wires; the detailed route then routes
# every net again (67 to 77 min on the second pass), since it takes no partial route.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
# The clock gates' CLK to GCLK arcs carry a condition on ENA and SE, under which OpenSTA
# passes no rising edge once SE is held at 1 by case analysis, as in SHIFT: the registers
# behind the gates would go untimed, and the port budgets' mean arrival would leave them
# out. A run-time copy of each sequential library drops that condition, as sign-off does.
proc read_corner {corner} {
  set dir [file join $::env(OBJECTS_DIR) lib_ungated]
  file mkdir $dir
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $file]]} {
      set in [open $file]
      set text [read $in]
      close $in
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$count == 0} {
        puts "\[ERROR\] $file: no conditional clock gate arc found"
        exit 1
      }
      set file [file join $dir [file tail $file]]
      set out [open $file w]
      puts -nonewline $out $text
      close $out
    }
    read_liberty -corner $corner $file
  }
}
define_corners $corner
read_corner $corner
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The delay cells carry xp in their names and fall under the platform's list.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
set block [ord::get_db_block]
set round 5_3_eco_${mode}_$corner
# A repair aims this far past zero, for the wires of the new cells, which are
# estimated until the round's own route.
set margin 10

# The names that the final database takes, so that every net reads its parasitics.
source [file join [file dirname [info script]] names.tcl]
puts "names rewritten: [rewrite_names]"

define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $::round.spef]
  write_spef $spef
  read_spef -corner $::corner $spef
}

# The port budgets take their reference register from the clock arrivals (the register
# nearest the mean), so the constraints are read once the wires' parasitics are in, as
# sign-off reads them.
extract
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The constraints are checked before any change, so that a round stops before its
# route and not after. In SHIFT the CK_FAB registers keep CK_FAB beside CK_SCAN through
# the fabric clock's root mux (1,548 clock pins on the second pass), which sign-off's
# own check accepts; only there is the check for several clocks left out.
proc check_mode_constraints {} {
  set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
  if {$::mode ne "shift"} {
    lappend checks -multiple_clock
  }
  sta::redirect_string_begin
  check_setup {*}$checks
  set log [sta::redirect_string_end]
  if {$log ne ""} {
    puts $log
    puts "\[ERROR\] the constraints leave endpoints or registers unconstrained"
    exit 1
  }
}
check_mode_constraints

proc report_slack {label} {
  puts "$label ($::mode, $::corner):"
  if {$::corner eq "slow"} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  } else {
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }
}

proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

report_slack "before repair"

# Any change costs a detailed route, which routes the whole design again, so a database
# with nothing to repair goes through unchanged.
if {$corner eq "slow"} {
  set clean [expr {[worst_slack -max] >= 0}]
} else {
  set clean [expr {[worst_slack -min] >= 0}]
}
# and no pin over the SDC's slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
if {[string match *VIOLATED* $slew_report]} {
  puts $slew_report
  set clean 0
}
if {$clean} {
  puts "nothing to repair"
  # The input file itself: a database written after an extraction loses wires in
  # the GDS (see the end of this script).
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  exit 0
}

set before [placement]
remove_fillers

global_route -start_incremental

# The route below routes every net again and moves slews (on the first ECO run it took
# two nets from 291.7 ps to 331 ps at FF, over the 320 ps limit). Nets within 75% of
# the limit on the routed database's parasitics have their loads split by position
# behind new buffers now, before the hold repair (split_loads.tcl).
split_slow_nets 0.75 24 BUFx4_ASAP7_75t_R

if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 75
} else {
  repair_timing -hold -hold_margin $margin -max_utilization 75

  # Endpoints that repair_timing leaves (RSZ-0064) get delay cells ahead of the pin,
  # one at a time, while the hold slack stays under the margin.
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if {[catch {get_cells -of_objects $pin} cells] || $cells eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend failing $pin
  }
  set patched 0
  foreach pin $failing {
    for {set count 0} {$count < 4 && [get_property $pin slack_min] < $margin} {incr count} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -buffer_name hold_eco_${mode}_$patched -net_name hold_eco_${mode}_net_$patched
      incr patched
    }
  }
  puts "hold delay cells placed by hand: $patched"
}


set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# wires of every net on a cell that is new, resized or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  puts "changed: $name [lindex $now 0]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "changed cells: $changed, nets routed again: [dict size $touched]"
# A round that changes nothing would route every net again and end where it began.
if {$changed == 0} {
  puts "\[ERROR\] the round found misses but changed no cell"
  exit 1
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${round}_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(REPORTS_DIR)/${round}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${round}_antennas.log
# The routed database is written before the extraction below. A database written after
# extract_parasitics lost 85,705 of its 88,159 patch rectangles in the DEF, and the GDS
# streamed from it missed 8 M2 wires of the database (sign-off's lvs, gds/wires).
set routed [file join $::env(RESULTS_DIR) ${round}_routed.odb]
write_db $routed
if {![design_is_routed]} {
  puts "\[ERROR\] the design has unrouted nets"
  exit 1
}
check_supplies
check_mode_constraints
report_design_area

# the slack after the round, on the wires as routed; this session writes nothing more
extract
report_slack "after repair"
report_check_types -max_slew -max_capacitance -violators

file copy -force $routed $::env(FLOW_OUTPUT)
