source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $micron}]
set right [expr {double([$core xMax]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set top [expr {double([$core yMax]) / $micron}]

# bands from north to south
set replay_height 84.0
set queue_height 33.6
set free [expr {$top - $bottom - $replay_height - $queue_height}]
set north_strip [expr {round(0.4 * $free / 0.27) * 0.27}]
set fabric_strip [expr {round(0.3 * $free / 0.27) * 0.27}]

# A macro's lowest M4 pin sits 0.048 um above its edge, so its pins are on the M4
# tracks when the edge is on a 0.048 um multiple. This moves the edge up to the next
# row boundary for which that holds.
proc row_on_track {y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set origin [[$block getCoreArea] yMin]
  set dbu [expr {$origin + round(($y * $micron - $origin) / 270) * 270}]
  while {$dbu % 48 != 0} {
    incr dbu 270
  }
  return [expr {double($dbu) / $micron}]
}
set replay_y [row_on_track [expr {$top - $north_strip - $replay_height - 2.16}]]
set queue_y [row_on_track [expr {$bottom + $fabric_strip}]]

# replay SRAMs
# Each lane is a mirrored pair: bank 0 turned (MY) and bank 1 upright, so both pin
# edges face the channel between them. Lanes 0 and 1 sit flush with the west edge of
# the core and lanes 2 and 3 with the east edge, with the tx clock mux, CRC, FEC and
# replay control between them.
set replay_width 16.72
set channel 12.0
set pair [expr {2 * $replay_width + $channel}]
set lane_x [list $left [expr {$left + $pair}] [expr {$right - 2 * $pair}] [expr {$right - $pair}]]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {lane\\?\[(\d+)} [$inst getName] -> lane] || ![regexp {bank\\?\[(\d+)} [$inst getName] -> bank]} {
    puts "\[ERROR\] no lane and bank in [$inst getName]"
    exit 1
  }
  set x [expr {[lindex $lane_x $lane] + $bank * ($replay_width + $channel)}]
  set orient [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $replay_y] -orientation $orient -exact
  lappend placed [$inst getName]
}

# queue SRAMs
# One row under the replay band, queue q holding slice q of every fabric word, each
# upright with a channel at its pin edge on the west.
set queue_width 8.36
set row_width [expr {8 * $queue_width + 7 * $channel}]
set row_x [expr {($left + $right - $row_width) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {slice\\?\[(\d+)} [$inst getName] -> queue]} {
    puts "\[ERROR\] no queue index in [$inst getName]"
    exit 1
  }
  set x [expr {$row_x + $queue * ($queue_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $queue_y] -orientation R0 -exact
  lappend placed [$inst getName]
}

# legal macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
if {[llength $macros] != 16 || [llength [lsort -unique $placed]] != 16} {
  puts "\[ERROR\] expected 16 macros, found [llength $macros], placed [llength [lsort -unique $placed]]"
  incr illegal
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
      || ([$box yMin] - [$core yMin]) % 270 != 0} {
    puts "\[ERROR\] [$inst getName] is not fixed inside the core on the row grid"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "\[ERROR\] [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal} {
  exit 1
}

write_db $::env(FLOW_OUTPUT)
