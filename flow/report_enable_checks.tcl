source [file join [file dirname [info script]] load.tcl]

# one mode at one corner
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
read_ungated_libraries [list $corner]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] names.tcl]
rewrite_names

# parasitics
set block [ord::get_db_block]
set routed 0
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef -corner $corner $::env(FLOW_SPEF)
  set parasitics $::env(FLOW_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(REPORTS_DIR) enable_checks_${mode}_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
  set parasitics "extracted"
} elseif {$placed} {
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none (netlist)"
}

# The mode's constraints, or those of a patched copy. A mode file's own source lines
# name their paths from the repository root, where a patched copy points at its own files.
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
set sdc [file join $sdc_dir $mode.sdc]
read_constraints $sdc
set_propagated_clock [all_clocks]

# the net at a pin, traced back through buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "\[ERROR\] no port $name"
    exit 1
  }
  return [$bterm getNet]
}

proc find_net {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      return $net
    }
  }
  puts "\[ERROR\] no net [join $names { or }]"
  exit 1
}

# Mux gates: the gate that drives clk_tx, and the gates ahead of it that take a source
# clock.
set source_clocks {}
foreach port {ck_txf ck_txh ck_scan} {
  dict set source_clocks [port_net $port] $port
}
set root_net [find_net clk_tx]
if {[$root_net getFirstOutput] eq "NULL"} {
  puts "\[ERROR\] no gate drives clk_tx"
  exit 1
}
set root [[$root_net getFirstOutput] getInst]
set mux_cells [list $root]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[source_net [$iterm getNet]] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] in $mux_cells} {
    continue
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
        [dict exists $source_clocks [source_net [$input getNet]]]} {
      lappend mux_cells [$driver getInst]
      break
    }
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Enable pins: each enable's input on the mux gate that also takes its source clock.
set enables {}
set enable_iterms {}
foreach {enable port} {full_enable ck_txf half_enable ck_txh} {
  set enable_net [find_net [list u_tx_clock_mux.$enable $enable]]
  set clock_net [port_net $port]
  set found {}
  foreach cell $mux_cells {
    set enable_pin ""
    set clock_pin ""
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [source_net [$iterm getNet]]
      if {$net eq $enable_net} {
        set enable_pin $iterm
      } elseif {$net eq $clock_net} {
        set clock_pin $iterm
      }
    }
    if {$enable_pin ne "" && $clock_pin ne ""} {
      lappend found $enable_pin
    }
  }
  if {[llength $found] != 1} {
    puts "\[ERROR\] [llength $found] mux gate inputs take $enable beside $port, expected one"
    exit 1
  }
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} {
        set clock [get_name $candidate]
      }
    }
  }
  if {$clock eq ""} {
    puts "\[ERROR\] no clock on $port in $mode"
    exit 1
  }
  set iterm [lindex $found 0]
  lappend enables $enable [pin_name $iterm] $clock
  lappend enable_iterms $iterm
}

puts "$mode $corner: $sdc on $::env(FLOW_INPUT), parasitics $parasitics"
puts "mux gates: [join [lmap cell $mux_cells {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}] {, }]"
puts ""

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
sta::set_report_path_fields 0 0 0 0 0 0 0 0
sta::set_report_path_no_split 0

# every check that ends at a pin, each with its report and its launch and capture edges
proc checks_at {pin} {
  set found {}
  foreach min_max {max min} {
    foreach end [find_timing_paths -to [get_pins $pin] -path_delay $min_max -group_path_count 1000 \
                   -endpoint_path_count 1000] {
      if {[$end is_unconstrained]} {
        continue
      }
      sta::redirect_string_begin
      sta::report_path_end $end
      set text [sta::redirect_string_end]
      set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
      if {[llength $edges] != 8} {
        puts $text
        puts "\[ERROR\] launch and capture edges not found in the report of a check at $pin"
        exit 1
      }
      lassign $edges - launch_time launch_clock launch_edge - capture_time capture_clock capture_edge
      set data ""
      foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+\S+\s+([v^]) (\S+) \(} $line -> edge name] && $name eq $pin} {
          set data $edge
        }
      }
      if {$data eq ""} {
        puts $text
        puts "\[ERROR\] data arrival at $pin not found in the report of a check"
        exit 1
      }
      lappend found [list [$end check_role] $data $launch_clock $launch_edge $launch_time $capture_clock \
        $capture_edge $capture_time [sta::time_sta_ui [$end data_required_time]] \
        [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end slack]] $text]
    }
  }
  return $found
}

set failed 0
set rows {}
set counts {}
foreach {enable pin clock} $enables {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set kinds {setup {} hold {}}
  foreach check [checks_at $pin] {
    lassign $check role data launch_clock launch_edge launch_time capture_clock capture_edge capture_time \
      required arrival slack text
    puts "$role check of $enable at $pin, data $data:"
    puts $text
    lappend rows [list $enable $pin $role $data "$launch_clock $launch_edge $launch_time" \
      "$capture_clock $capture_edge $capture_time" $required $arrival $slack]
    set kind [lindex $role end]
    if {$kind ni {setup hold}} {
      puts "\[ERROR\] $role check at $pin"
      incr failed
      continue
    }

    # The rise and fall of the enable are two paths of one check, which is told apart
    # from another check by its role and capture edge.
    set shift [format %.3f [expr {$capture_time - $launch_time}]]
    dict lappend kinds $kind [list $role $capture_clock $capture_edge $shift]

    # a clock name with a prime is that clock inverted on the way to the launching register
    set launch_fall [expr {($launch_clock eq $clock && $launch_edge eq "fall")
                           || ($launch_clock eq "$clock'" && $launch_edge eq "rise")}]
    if {$kind eq "setup"} {
      set expected [expr {$capture_edge eq "rise" && $shift > 0 && $shift < $period}]
    } else {
      set expected [expr {$capture_edge eq "fall" && abs($shift) < 0.001}]
    }
    if {!$launch_fall || $capture_clock ne $clock || !$expected} {
      puts "\[ERROR\] $kind check of $enable at $pin launched by $launch_clock $launch_edge at $launch_time ps\
        and captured on $capture_clock $capture_edge at $capture_time ps, expected a launch on the falling\
        edge of $clock and a capture on [expr {$kind eq "setup" ? "its next rising edge" : "that same falling edge"}]"
      incr failed
    }
  }
  set count_line "$enable at $pin:"
  foreach kind {setup hold} {
    set count [llength [lsort -unique [dict get $kinds $kind]]]
    append count_line " $count $kind"
    if {$count != 1} {
      puts "\[ERROR\] $enable at $pin has $count $kind checks in $mode, expected one"
      incr failed
    }
  }
  lappend counts $count_line
}

# no check at any other mux gate input (the root gate's inputs among them)
foreach cell $mux_cells {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || $iterm in $enable_iterms} {
      continue
    }
    set pin [pin_name $iterm]
    foreach check [checks_at $pin] {
      lassign $check role data launch_clock launch_edge launch_time capture_clock capture_edge capture_time \
        required arrival slack text
      puts $text
      puts "\[ERROR\] $role check at $pin, which takes no enable"
      lappend rows [list - $pin $role $data "$launch_clock $launch_edge $launch_time" \
        "$capture_clock $capture_edge $capture_time" $required $arrival $slack]
      incr failed
    }
  }
}

# summary
set format "%-5s %-4s %-11s %-30s %-18s %-4s %-23s %-23s %9s %9s %9s"
puts [format $format mode corn enable pin check data launch capture required arrival slack]
foreach row $rows {
  puts [format $format $mode $corner {*}[lrange $row 0 5] {*}[lmap value [lrange $row 6 8] {format %.3f $value}]]
}
puts [join $counts \n]
if {$failed} {
  puts "\[ERROR\] $failed enable check problems in $mode at $corner"
  exit 1
}
puts "enable checks in $mode at $corner: one setup check on the next rising edge and one hold check on the launching falling edge for each enable"
