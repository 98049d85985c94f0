source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# Spread the ports evenly, in the order given, over one stretch of an edge, each on
# the nearest routing track: M5 on the north and south edges, M4 on the west and east.
proc place_ports {ports edge from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north {place_pin -pin_name $port -layer M5 -location [list $track $die_height] -pin_size {0.024 0.192} -force_to_die_boundary}
      south {place_pin -pin_name $port -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary}
      west {place_pin -pin_name $port -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $port -layer M4 -location [list $die_width $track] -pin_size {0.192 0.024} -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# union of the macros of one master whose names match, in microns
proc macro_box {master pattern} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set union {}
  foreach index {0 1} {
    lappend union [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box $index}]]) / $micron}]
  }
  foreach index {2 3} {
    lappend union [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box $index}]]) / $micron}]
  }
  return $union
}

# north
# Each 128-bit lane of tx_data lies over its own pair of replay SRAMs, bit 0 at the west
# end, with the PHY clocks and valid at the middle.
set middle [expr {$die_width / 2}]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [macro_box fakeram_256x128 [format {lane\\?\[%d\\?\]} $lane]] from - to
  place_ports [bus tx_data [expr {128 * $lane}] [expr {128 * $lane + 127}]] north $from $to
}
place_ports {tx_valid ck_txf ck_txh} north [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# south
# Each 64-bit slice of fab_in_data lies toward its queue SRAM, with the fabric clock and
# controls at the middle and the ready and response outputs at the west end.
lassign [macro_box fakeregfile_128x64 {slice\\?\[0\\?\]}] queue_west
lassign [macro_box fakeregfile_128x64 {slice\\?\[7\\?\]}] - - queue_east
set queue_west [expr {$queue_west - 12.0}]
set share [expr {($middle - 1.5 - $queue_west) / 4}]
for {set queue 0} {$queue < 4} {incr queue} {
  place_ports [bus fab_in_data [expr {64 * $queue}] [expr {64 * $queue + 63}]] south \
    [expr {$queue_west + $queue * $share}] [expr {$queue_west + ($queue + 1) * $share}]
}
set share [expr {($queue_east - $middle - 1.5) / 4}]
for {set queue 4} {$queue < 8} {incr queue} {
  place_ports [bus fab_in_data [expr {64 * $queue}] [expr {64 * $queue + 63}]] south \
    [expr {$middle + 1.5 + ($queue - 4) * $share}] [expr {$middle + 1.5 + ($queue - 3) * $share}]
}
place_ports [concat fab_in_valid [bus fab_in_vc 0 3] fab_in_cfg ck_fab] south [expr {$middle - 1.5}] [expr {$middle + 1.5}]
set ready [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match fab_in_ready* [$term getName]]} continue
  $term getName
}]]
place_ports [concat cfg_rsp_valid [bus cfg_rsp_data 0 31] fab_in_cfg_ready $ready] south 2.0 [expr {$queue_west - 2.0}]

# west, over the south band
lassign [macro_box fakeram_256x128 .] - band_top
place_ports [concat st_valid [bus st_data 0 63]] west 2.0 $band_top

# east
set chains {}
set chain_count [llength [lmap term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  $term getName
}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_ports [concat rst_fab_n rst_tx_n ck_scan scan_mode scan_en $chains] east 2.0 [expr {$die_height - 2.0}]

# all ports placed
set missing 0
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    puts "\[ERROR\] port [$term getName] has no place"
    incr missing
  }
}
if {$missing} {
  exit 1
}

write_db $::env(FLOW_OUTPUT)
