source [file join [file dirname [info script]] load.tcl]

# A round on the routed database that keeps every wire: it swaps cells to a faster
# threshold flavour of the same cell (R to L, L to SL), which shares the outline and the
# pin shapes, so no route is needed.
# - At the slow corner it repairs setup, swapping the cells of the paths under +5 ps
#   (the third ECO run ended at +0.3 ps in FULL with swaps on failing paths only). Only
#   when swaps cannot meet setup does it hand the swapped database to the general round
#   (5_3_eco.tcl), which resizes and buffers and routes the changed nets. On the second
#   pass the route of the SHIFT round moved FULL setup at SS from +6.6 to -1.5 ps, so
#   swaps are tried first.
# - At both corners it repairs the SDC's slew limit, swapping the drivers of the nets
#   over it. The same route left two buffers, each driving about 73 loads, over the
#   limit by up to 11 ps at FF; the swaps mended SS but not FF, where the wire made the
#   slew. A miss that swaps cannot mend goes to the general round too, which buffers.
# - At the fast corner it also times hold in its mode, since the setup swaps can take
#   hold away; a hold miss goes to the general round, which repairs hold and routes.

set round 5_3_eco_$::env(FLOW_MODE)_$::env(FLOW_CORNER)[expr {$::env(FLOW_CORNER) eq "fast" ? "_slew" : ""}]
source [file join [file dirname [info script]] eco_session.tcl]

# threshold flavours, slowest first
set flavours {R L SL}

# the faster flavour of a master with the same outline and pin shapes, or ""
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set next [lindex $::flavours [expr {[lsearch $::flavours $flavour] + 1}]]
  if {$next eq ""} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$next]
  if {$other eq "NULL" || [shape $master] ne [shape $other]} {
    return ""
  }
  return $other
}

# outline and pin rectangles of a master
proc shape {master} {
  set result [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend result [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $result
}

set swapped {}
proc swap {inst} {
  set other [faster [$inst getMaster]]
  if {$other eq ""} {
    return 0
  }
  lappend ::swapped [list [$inst getName] [[$inst getMaster] getName] [$other getName]]
  $inst swapMaster $other
  return 1
}

# cells that drive the data path of a failing endpoint, clock network left out
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[sta::is_clock $pin]} {
      continue
    }
    lappend cells [$pin instance]
  }
  return $cells
}

# pins over the SDC's slew limit, from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set log [sta::redirect_string_end]
  set pins {}
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      puts "\[ERROR\] unread line of the slew report: $line"
      exit 1
    }
  }
  return [lsort -unique $pins]
}

proc report_electrical {label} {
  puts "$label ($::mode, $::corner): [llength [slew_violators]] pins over the slew limit"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_slack "before repair"
report_electrical "before repair"
set changed 0

# setup: swaps aim this far past zero (ps, the libraries' unit); a database that meets
# setup short of it is still taken
set setup_target 5
if {$corner eq "slow"} {
  for {set pass 1} {$pass <= 6 && [worst_slack -max] < $setup_target} {incr pass} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target] {
      if {[sta::time_sta_ui [$path_end slack]] >= $setup_target} {
        continue
      }
      foreach cell [path_cells $path_end] {
        incr count [swap [sta::sta_to_db_inst $cell]]
      }
    }
    puts "setup pass $pass: $count cells swapped"
    report_slack "after setup pass $pass"
    incr changed $count
    if {$count == 0} {
      break
    }
  }
}

# slew
for {set pass 1} {$pass <= 3 && [llength [set violators [slew_violators]]]} {incr pass} {
  # the driver of each pin's net, looked up by literal name (the names hold brackets)
  set drivers {}
  foreach name $violators {
    set cut [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      puts "\[ERROR\] no instance for the pin $name"
      exit 1
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set count 0
  dict for {name inst} $drivers {
    incr count [swap $inst]
  }
  puts "slew pass $pass: $count drivers swapped"
  incr changed $count
  if {$count == 0} {
    break
  }
}

puts "threshold swaps: [llength $swapped]"
foreach swap $swapped {
  puts "  [lindex $swap 0] [lindex $swap 1] -> [lindex $swap 2]"
}
report_slack "after repair"
report_electrical "after repair"

# The swaps only change masters of the same outline and pins, so every wire stays.
proc write_swapped {input output} {
  if {![llength $::swapped]} {
    puts "nothing to repair"
    file copy -force $input $output
    return
  }
  check_placement -verbose
  write_db $output
}

report_design_area
set met [expr {[llength [slew_violators]] == 0}]
if {$corner eq "slow"} {
  set met [expr {$met && [worst_slack -max] >= 0}]
} else {
  # The setup rounds' swaps only speed cells, so they can take hold away; each mode's
  # round at FF, the last rounds of the flow, times hold again.
  set met [expr {$met && [worst_slack -min] >= 0}]
}
if {$met} {
  write_swapped $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  exit 0
}

# The swaps stay; the general round goes on from them.
set swapped_db [file join $::env(RESULTS_DIR) ${round}_swapped.odb]
write_swapped $::env(FLOW_INPUT) $swapped_db
puts "setup, hold or slew not met by threshold swaps; the general round takes over"
set ::env(FLOW_INPUT) $swapped_db
set status [catch {
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] 5_3_eco.tcl] >@ stdout 2>@ stderr
} message]
if {$status} {
  puts "\[ERROR\] the general round failed: $message"
  exit 1
}
