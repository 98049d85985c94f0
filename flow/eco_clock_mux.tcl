source [file join [file dirname [info script]] load.tcl]

# Clock mux ECO on the release database: the AO222 at the CK_TX root is replaced by a
# NAND2 for each clock source and a NAND3, placed at the AO222's site with every other
# cell locked, and only the nets of the new cells are routed again.
read_libraries
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

foreach {cell variable} {full ECO_FULL_NAND half ECO_HALF_NAND scan ECO_SCAN_NAND mux ECO_MUX_NAND} {
  set masters($cell) [$db findMaster $::env($variable)]
  if {$masters($cell) eq "NULL"} {
    puts "\[ERROR\] no master $::env($variable)"
    exit 1
  }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "\[ERROR\] [$inst getName]/$pin is not connected"
    exit 1
  }
  return [$iterm getNet]
}

# the AO222 and its nets
set mux [$block findInst u_tx_clock_mux.u_mux]
if {$mux eq "NULL" || ![string match AO222* [[$mux getMaster] getName]]} {
  puts "\[ERROR\] no AO222 at u_tx_clock_mux.u_mux"
  exit 1
}
foreach pin {A1 A2 B1 B2 C1 C2 Y} {
  set nets($pin) [net_of $mux $pin]
}
lassign [$mux getLocation] mux_x mux_y
set micron [$block getDbUnitsPerMicron]
puts [format "AO222 %s at %.3f %.3f um" [[$mux getMaster] getName] \
  [expr {double($mux_x) / $micron}] [expr {double($mux_y) / $micron}]]

# placement before the change
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# fill cells beside the AO222 make room for the new cells
set fill_removed {}
set reach [expr {3 * $micron}]
set rows [expr {round(0.6 * $micron)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $mux_x) <= $reach && abs($y - $mux_y) <= $rows} {
    lappend fill_removed [$inst getName]
  }
}
foreach name $fill_removed {
  odb::dbInst_destroy [$block findInst $name]
}
puts "fill cells removed: [llength $fill_removed]"
foreach name [lsort $fill_removed] {
  puts "  removed fill: $name"
}

# NAND2 for each source into a NAND3
odb::dbInst_destroy $mux
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}
set full_clock_n [new_net u_tx_clock_mux.full_clock_n]
set half_clock_n [new_net u_tx_clock_mux.half_clock_n]
set scan_clock_n [new_net u_tx_clock_mux.scan_clock_n]
set gates [list \
  u_tx_clock_mux.u_full_nand $masters(full) [list A $nets(A1) B $nets(A2) Y $full_clock_n] \
  u_tx_clock_mux.u_half_nand $masters(half) [list A $nets(B1) B $nets(B2) Y $half_clock_n] \
  u_tx_clock_mux.u_scan_nand $masters(scan) [list A $nets(C1) B $nets(C2) Y $scan_clock_n] \
  u_tx_clock_mux.u_mux_nand $masters(mux) [list A $full_clock_n B $half_clock_n C $scan_clock_n Y $nets(Y)]]
set new_cells {}
foreach {name master pins} $gates {
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
global_connect

# A root buffer of ck_txf can take another size or flavour in place, for a smaller rise
# and fall difference at the mux (make eco-cells ranks the swaps). It stays locked where
# it stands, and its nets are routed again with those of the new cells.
set resized {}
if {[info exists ::env(ECO_ROOT_SWAP)] && $::env(ECO_ROOT_SWAP) ne ""} {
  lassign [split $::env(ECO_ROOT_SWAP) :] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "\[ERROR\] no instance $name or master $master_name"
    exit 1
  }
  puts "resized: $name [[$inst getMaster] getName] -> $master_name"
  $inst swapMaster $master
  lappend resized $inst
}

# Every other cell is locked while the new ones are legalized, since the legalizer
# otherwise places each cell anew and the incremental global route then takes all their
# nets as changed.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lassign [$inst getLocation] x y
    puts [format "new cell %s %s at %.3f %.3f um" $name [[$inst getMaster] getName] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $resized $inst] >= 0} {
    set master_name [lindex [dict get $placed $name] 0]
  }
  if {[dict get $placed $name] ne [list $master_name [$inst getLocation] [$inst getOrient]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved} {
  puts "\[ERROR\] $moved cells that the ECO does not change have moved"
  exit 1
}

# wires of every net on a new or resized cell
set touched {}
foreach inst [concat $new_cells $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  puts "net routed again: $name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_clock_mux_congestion.rpt
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The router reads routed wires back without their taper, so it checks every wire of a
# net under the clock NDR at double spacing, flags the pins that it had tapered itself and
# reworks those nets and their neighbours. The rule is taken off the nets that keep their
# wires for the route and put back after it.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "nets routed without their NDR: [dict size $rules]"

# The router can stop on a pin of an untouched net that has lost its access point beside
# the new cells (DRT-1231). That net's wires are taken off too and the route runs again.
set_thread_count $::env(NUM_CORES)
set attempts 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_mux_drc.rpt -verbose 1} message]} {
  incr attempts
  # the error carries only its code, so the pin comes from the stage's log
  set log [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempts > 4 || $message ne "DRT-1231" || [llength $found] == 0} {
    puts "\[ERROR\] detailed route: $message"
    exit 1
  }
  # the log keeps the database's escapes in the name, as in align_word\[271\]
  set pin_name [lindex $found end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    puts "\[ERROR\] no instance for pin $pin_name"
    exit 1
  }
  set net [net_of $inst [string range $pin_name [expr {$split + 1}] end]]
  puts "DRT-1231 on [$net getName]: its wires are taken off and the route runs again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
  if {[dict exists $rules [$net getName]]} {
    $net setNonDefaultRule [dict get $rules [$net getName]]
    dict unset rules [$net getName]
  }
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_mux_antennas.log
if {![design_is_routed]} {
  puts "\[ERROR\] the design has unrouted nets"
  exit 1
}

# stall gates in SLVT
# The named stall clock gates, those whose subtrees hold the latest CK_TX sinks at SS,
# take the SLVT twin of their master after the route. The twin has the same outline and
# pin shapes, so no cell moves and no wire changes, and each gate's registers are clocked
# earlier by the difference in the gate's delay.
set gates_swapped 0
foreach name [expr {[info exists ::env(ECO_GATE_SWAPS)] ? $::env(ECO_GATE_SWAPS) : ""}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match ICG*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    puts "\[ERROR\] no clock gate $name"
    exit 1
  }
  set old_master [$inst getMaster]
  regsub {_[A-Z]+$} [$old_master getName] _SL twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$old_master getWidth] || [$twin getHeight] != [$old_master getHeight]} {
    puts "\[ERROR\] no SLVT twin of the outline of [$old_master getName] for $name"
    exit 1
  }
  foreach mterm [$old_master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    set same [expr {$other ne "NULL"}]
    if {$same} {
      set a [$mterm getBBox]
      set b [$other getBBox]
      foreach side {xMin yMin xMax yMax} {
        if {[$a $side] != [$b $side]} {
          set same 0
        }
      }
    }
    if {!$same} {
      puts "\[ERROR\] pin [$mterm getName] of $twin_name differs from [$old_master getName]"
      exit 1
    }
  }
  puts "stall gate: $name [$old_master getName] -> $twin_name"
  $inst swapMaster $twin
  incr gates_swapped
}
puts "stall gates swapped: $gates_swapped"
global_connect
check_supplies
report_design_area

puts "nets routed again: [dict size $touched]"
puts "ECO wall time: [expr {[clock seconds] - $start}] s"

write_db $::env(FLOW_OUTPUT)
