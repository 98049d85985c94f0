source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] split_loads.tcl]

# One round of timing repair on the routed database. The slow corner repairs setup, the
# fast corner hold, and both the slew limit. The nets of cells that were added, resized or
# moved lose their wires, and the detailed route routes those nets; every other net keeps
# its wires, which the router takes as they are (its first three passes rip up no routed
# net).
set round 5_3_eco_$::env(FLOW_MODE)_$::env(FLOW_CORNER)
source [file join [file dirname [info script]] eco_session.tcl]
set block [ord::get_db_block]
# A repair aims this far past zero, for the wires of the new cells, which are
# estimated until the round's own route.
set margin 10

proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

report_slack "before repair"

# Any change costs a detailed route, so a database with nothing to repair goes through
# unchanged.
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


# The legalizer places every cell anew, even where it lands on the same site, so the
# global router takes the nets of all of them as changed and destroys their wires
# (35,629 of 55,552 nets in a trial on the clean-checkout run's detailed route), and the
# detailed route routes them again. With the unchanged cells locked, the route kept
# their wires but stopped in its third iteration on DRT-1231 (no access point for the SI
# pin of an unchanged scan flop), so the cells stay free until that is mended.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) ${round}_routed.spef]
write_spef $spef
read_spef -corner $corner $spef
report_slack "after repair"
report_check_types -max_slew -max_capacitance -violators

file copy -force $routed $::env(FLOW_OUTPUT)
