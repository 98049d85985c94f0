source [file join [file dirname [info script]] load.tcl]

# One mode at one corner, as sign-off times them, driven by power_recovery.tcl over
# stdin. Each command line is evaluated and answered by a line "@@done" or "@@error".
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set session ${mode}_$corner
read_ungated_libraries [list $corner]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] names.tcl]
if {[rewrite_names] != 0} {
  puts "\[ERROR\] the input database has names that the final stage rewrites"
  exit 1
}
read_spef -corner $corner $::env(POWER_SPEF)
read_constraints $::env(FLOW_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# standard cells by database name
set cells {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set cells [$inst getName] $cell
  }
}

# timer values in ps, the libraries' unit
proc ps {time} {
  if {![string is double -strict $time] || abs($time) > 1e20} {
    return INF
  }
  return [format %.4f $time]
}

# the timer's reports print the names that synthesis wrote with escaped brackets without
# the escapes, so those are tried too
proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# cells with a pin in this mode's clock network, each named clock or register. A register
# is a flip-flop whose only clock pin is CLK, so its swap changes no clock cell and only
# the load on its leaf net.
proc write_clock_cells {file} {
  set out [open $file w]
  dict for {name cell} $::cells {
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        lappend clock_pins [get_property $pin lib_pin_name] [get_property $pin direction]
      }
    }
    if {![llength $clock_pins]} {
      continue
    }
    set master [[[db_inst $name] getMaster] getName]
    if {$clock_pins eq {CLK input} && [regexp {^(DFF|SDF)} $master]} {
      puts $out "$name register"
    } else {
      puts $out "$name clock"
    }
  }
  close $out
}

# cells on the leaf nets of the port budgets' reference pins (at_mean_arrival in the
# constraints). A swap there moves the reference edge, and with it every port path timed
# from it, while no cell of those paths changes.
proc write_reference_cells {file} {
  set out [open $file w]
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      set pin $::clock_arrival::chosen($key)
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
          puts $out [[sta::sta_to_db_inst [$load instance]] getName]
        }
      }
    }
  }
  close $out
}

# arrival of both edges at every clock pin, latest and earliest
proc clock_arrivals {} {
  set result {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set edges {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend edges [ps [get_property $pin $property]]
    }
    lappend result [get_full_name $pin] $edges
    dict set ::clock_pins [get_full_name $pin] $pin
  }
  return $result
}

# Register swaps change their leaf nets' load, so a clock pin may move by up to the
# tolerance on either edge. 1 ps is a quarter of the CK_TX insertion margin that release
# 1.7 left at SS, and the setup and hold floors still judge every path it moves.
set ::clock_tolerance 1.0

# the largest move of an edge at a clock pin over the tolerance, "new" for a pin not in
# the baseline, or ""
proc arrival_change {pin edges} {
  if {![dict exists $::base_arrivals $pin]} {
    return new
  }
  set worst ""
  foreach now $edges before [dict get $::base_arrivals $pin] {
    if {$now eq $before} {
      continue
    }
    if {$now eq "INF" || $before eq "INF"} {
      return [format %s/%s $before $now]
    }
    set move [expr {abs($now - $before)}]
    if {$move > $::clock_tolerance && ($worst eq "" || $move > $worst)} {
      set worst [format %.4f $move]
    }
  }
  return $worst
}

# cells on the net of a clock pin, whose pin capacitance loads its driver; the pin is
# looked up as an object, since its name holds brackets
proc pin_net_cells {name} {
  set pin [dict get $::clock_pins $name]
  set names {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach load [get_pins -quiet -of_objects $net] {
      lappend names [[sta::sta_to_db_inst [$load instance]] getName]
    }
  }
  return [lsort -unique $names]
}

# the largest move of any edge at any clock pin since the baseline
proc report_clock_moves {} {
  set worst 0.0
  set worst_pin -
  foreach {pin edges} [clock_arrivals] {
    foreach now $edges before [dict get $::base_arrivals $pin] {
      if {$now ne "INF" && $before ne "INF" && abs($now - $before) > $worst} {
        set worst [expr {abs($now - $before)}]
        set worst_pin $pin
      }
    }
  }
  puts [format "largest clock arrival move (%s): %.4f ps at %s" $::session $worst $worst_pin]
}

proc save_clock_arrivals {} {
  set ::base_arrivals [clock_arrivals]
  puts "clock pins ($::session): [expr {[llength $::base_arrivals] / 2}]"
}

# worst slack at each endpoint, setup at the slow corner and hold at the fast one
proc write_endpoint_slacks {file} {
  set delay [expr {$::corner eq "slow" ? "max" : "min"}]
  set out [open $file w]
  puts $out "# $::session [expr {$delay eq "max" ? "setup" : "hold"}] slack (ps)"
  set lines {}
  foreach pin [sta::endpoints] {
    lappend lines "[get_full_name $pin] [ps [get_property $pin slack_$delay]]"
  }
  puts $out [join [lsort $lines] \n]
  close $out
}

# standard cells and masters, for the caller's choice of swaps
proc write_cells {file} {
  set out [open $file w]
  dict for {name cell} $::cells {
    puts $out "$name [[[db_inst $name] getMaster] getName]"
  }
  close $out
}

# cells on the scan_mode net and the buffers behind it, whose slew reaches the clock
# mux through arcs that case analysis holds (review row E-11)
proc write_scan_mode_cells {file} {
  set out [open $file w]
  set nets [list [[$::block findBTerm scan_mode] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      puts $out [$inst getName]
      if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  close $out
}

# drivers of the other inputs of the cells that pass a clock on (the clock mux's
# selects), whose slew also reaches the clock through held arcs
proc write_clock_side_drivers {file} {
  set out [open $file w]
  dict for {name cell} $::cells {
    set pins [get_pins -of_objects $cell]
    set clock_outputs [lmap pin $pins {expr {[sta::is_clock $pin] && [get_property $pin direction] eq "output" ? 1 : [continue]}}]
    if {![llength $clock_outputs]} {
      continue
    }
    foreach pin $pins {
      if {[sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        puts $out [[sta::sta_to_db_inst [$driver instance]] getName]
      }
    }
  }
  close $out
}

# lines "instance master"; names hold brackets, so no list parsing
proc apply_swaps {file} {
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    lassign [split $line " "] name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    [db_inst $name] swapMaster $master
    incr count
  }
  close $in
  return $count
}

# worst slack through each listed cell's signal pins: its outputs, and for a register
# the inputs that it captures on too
proc write_cell_slacks {list_file file} {
  set delay [expr {$::corner eq "slow" ? "max" : "min"}]
  set in [open $list_file]
  set out [open $file w]
  while {[gets $in name] >= 0} {
    set worst INF
    foreach pin [get_pins -of_objects [dict get $::cells $name]] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set slack [ps [get_property $pin slack_$delay]]
      if {$worst eq "INF" || ($slack ne "INF" && $slack < $worst)} {
        set worst $slack
      }
    }
    puts $out "$name $worst"
  }
  close $in
  close $out
}

# cells of a path's data part and the other loads of their outputs, whose pin
# capacitance also sets the path's delays, the capturing cell, whose setup or hold time
# ends the path, and the cells on the launching and capturing clock pins' nets, whose
# swaps move those clock edges
proc path_cells {path_end} {
  set cells {}
  set loads {}
  set end_pin [$path_end pin]
  set clock_pins {}
  if {![$end_pin is_top_level_port]} {
    set end_cell [$end_pin instance]
    lappend cells [[sta::sta_to_db_inst $end_cell] getName]
    foreach pin [get_pins -of_objects $end_cell] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        lappend clock_pins $pin
      }
    }
  }
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        lappend loads [[sta::sta_to_db_inst [$load instance]] getName]
      }
    }
  }
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          lappend loads [[$load getInst] getName]
        }
      }
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $loads]]
}

# endpoints under the setup target, with their paths' cells
proc write_setup_paths {file target} {
  set out [open $file w]
  foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lassign [path_cells $path_end] path loads
    puts $out "[get_full_name [$path_end pin]] [ps [sta::time_sta_ui [$path_end slack]]] [join $path ,]"
  }
  close $out
}

# setup floor of each endpoint: the target, or its slack when the setup round left it short
proc set_setup_floors {target} {
  set ::setup_target $target
  set ::setup_floors {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    dict set ::setup_floors [get_full_name [$path_end pin]] [ps [sta::time_sta_ui [$path_end slack]]]
  }
  puts "setup floors ($::session): [dict size $::setup_floors] endpoints under $target ps"
}

proc set_hold_floor {} {
  set ::hold_floor [ps [worst_slack -min]]
  puts "hold floor ($::session): $::hold_floor ps"
}

# pins over the slew or capacitance limit, from the timer's own report
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set log [sta::redirect_string_end]
  set pins {}
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unread line of the limit report: $line"
    }
  }
  return [lsort -unique $pins]
}

# driving cells of a pin's net, looked up by literal name (the names hold brackets)
proc net_drivers {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    set net [[$::block findBTerm $name] getNet]
  } else {
    set iterm [[db_inst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
    set net [$iterm getNet]
  }
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# Each line is a kind, the pin, its figure and floor, and the cells that can change it.
proc write_violations {file} {
  set out [open $file w]
  if {$::corner eq "slow" && [info exists ::setup_floors]} {
    foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_target -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      set slack [ps [sta::time_sta_ui [$path_end slack]]]
      set floor [expr {[dict exists $::setup_floors $pin] ? [dict get $::setup_floors $pin] : $::setup_target}]
      if {$slack < $floor} {
        lassign [path_cells $path_end] path loads
        puts $out "setup $pin $slack $floor [join $path ,] [join $loads ,]"
      }
    }
  }
  if {$::corner eq "fast"} {
    foreach path_end [find_timing_paths -path_delay min -slack_max $::hold_floor -group_path_count 100000 -endpoint_path_count 1] {
      set slack [ps [sta::time_sta_ui [$path_end slack]]]
      if {$slack < $::hold_floor} {
        lassign [path_cells $path_end] path loads
        puts $out "hold [get_full_name [$path_end pin]] $slack $::hold_floor [join $path ,] [join $loads ,]"
      }
    }
  }
  foreach name [limit_violators] {
    puts $out "limit $name - - [join [net_drivers $name] ,] -"
  }
  foreach {pin edges} [clock_arrivals] {
    set moved [arrival_change $pin $edges]
    if {$moved ne ""} {
      puts $out "clock $pin $moved $::clock_tolerance - [join [pin_net_cells $pin] ,]"
    }
  }
  close $out
}

# commands from the caller
puts "ready ($session)"
while {[gets stdin line] >= 0} {
  if {[catch {uplevel #0 $line} message]} {
    puts "@@error $message"
  } else {
    puts "@@done"
  }
  flush stdout
}
