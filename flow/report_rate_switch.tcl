source [file join [file dirname [info script]] load.tcl]

# one mode at one corner, set up as the ECO rounds set up theirs
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
# The clock gates' CLK to GCLK arcs carry a condition on ENA and SE that stops every
# rising edge once SE is held at 1 (SHIFT). A run-time copy of each sequential library
# drops that condition, as sign-off does, so the registers behind the gates keep their
# clock arrivals.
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

source [file join [file dirname [info script]] names.tcl]
puts "names rewritten: [rewrite_names]"

# parasitics, extracted where the database has wires
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) rate_switch_${mode}_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The port budgets take their reference register from the clock arrivals, so the
# constraints are read after the parasitics.
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
read_constraints [file join $sdc_dir $mode.sdc]
set_propagated_clock [all_clocks]

set limit 470.0

proc ps {time} {
  return [sta::time_sta_ui $time]
}

# CK_TX root: the gate that drives clk_tx, the net the tree hangs on
set root_net [$block findNet clk_tx]
if {$root_net eq "NULL" || [$root_net getFirstOutput] eq "NULL"} {
  puts "\[ERROR\] no gate drives clk_tx"
  exit 1
}
set root_iterm [$root_net getFirstOutput]
set mux [[$root_iterm getInst] getName]
set root [get_pins $mux/[[$root_iterm getMTerm] getName]]

# input pins that a net reaches, through buffers
proc reached_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pins {*}[reached_inputs [[$inst getFirstOutput] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Enable pins: the input on each enable net of the gate that also takes that enable's
# source clock (the AO222 itself, or a NAND2 ahead of the root).
set enables {}
set mux_cells [list [$root instance]]
foreach {port enable} {ck_txf full_enable ck_txh half_enable} {
  set clock_cells [lmap iterm [reached_inputs [[$block findBTerm $port] getNet]] {$iterm getInst}]
  set enable_net [$block findNet $enable]
  set found {}
  if {$enable_net ne "NULL"} {
    foreach iterm [reached_inputs $enable_net] {
      if {[$iterm getInst] in $clock_cells} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] != 1} {
    puts "\[ERROR\] [llength $found] gate inputs on $enable beside $port, expected one"
    exit 1
  }
  set iterm [lindex $found 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend enables [get_full_name $pin] $enable
  if {[lsearch -exact $mux_cells [$pin instance]] < 0} {
    lappend mux_cells [$pin instance]
  }
}

# enable pins in the tables, named apart from the root gate and the mux's module
proc pin_label {name} {
  foreach prefix [list $::mux/ [string range $::mux 0 [string last . $::mux]]] {
    if {[string first $prefix $name] == 0} {
      return [string range $name [string length $prefix] end]
    }
  }
  return $name
}

# CK_TX sinks: the clock pins under the mux output, through the tree's buffers and
# clock gates. The tree's dummy loads (clkload*) are counted apart.
proc tree_sinks {root} {
  set sinks {}
  set cells {}
  set loads 0
  set nets [list [get_nets -of_objects $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      set output NULL
      if {[string match BUF* $master] || [string match HB* $master] || [string match ICG* $master]} {
        set output [[get_pins -of_objects $cell -filter "direction == output"] net]
      }
      if {$output ne "NULL"} {
        lappend cells $cell
        lappend nets $output
      } elseif {[get_property $pin is_clock]} {
        lappend sinks $pin
      } else {
        incr loads
      }
    }
  }
  return [list $sinks $cells $loads]
}

# Arrivals carry the time of their clock edge. A phase takes the early arrival of the
# edge that ends it and the late arrival of the edge that opens it, so besides the
# derates the spread between early and late (pin capacitance ranges, conditional arcs)
# counts against it; the nominal phase takes both edges late.
# The worst arrival of a clock edge at a pin. An enable that the constraints let through
# its gate arrives on the tree as data as well, and that arrival is passed over.
proc clock_path {pin transition min_max} {
  set worst NULL
  set iterator [[lindex [$pin vertices] 0] path_iterator $transition $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp {\(clock} [$path tag]]} {
      continue
    }
    if {$worst eq "NULL" || ($min_max eq "max" ? [$path arrival] > [$worst arrival] : [$path arrival] < [$worst arrival])} {
      set worst $path
    }
  }
  $iterator finish
  return $worst
}

proc arrival {pin transition min_max} {
  set path [clock_path $pin $transition $min_max]
  if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock} [$path tag] -> clock edge]} {
    return ""
  }
  return [list [ps [$path arrival]] $edge]
}

proc phases {pin} {
  set arrivals {}
  foreach {transition min_max} {rise min rise max fall min fall max} {
    set value [arrival $pin $transition $min_max]
    if {$value eq ""} {
      return ""
    }
    lappend arrivals [lindex $value 0]
    set edge($transition) [lindex $value 1]
  }
  lassign $arrivals rise_early rise_late fall_early fall_late
  # behind an inverting stage the rise comes from the source's falling edge
  set inverted [expr {$edge(rise) eq "v"}]
  set shift [expr {$inverted ? $::period : 0.0}]
  return [list [expr {$fall_early - $rise_late + $shift}] [expr {$rise_early + $::period - $fall_late - $shift}] \
    [expr {$fall_late - $rise_late + $shift}] [expr {$rise_late + $::period - $fall_late - $shift}] $arrivals \
    $inverted]
}

# Change of the high, low and nominal high phase from one pin to the next. Across an
# inverting stage (the NAND mux) the high phase follows from the low phase before it.
proc phase_change {before after} {
  lassign $before high low nominal_high nominal_low arrivals inverted
  if {[lindex $after 5] != $inverted} {
    lassign [list $low $high $nominal_low] high low nominal_high
  }
  return [list [expr {[lindex $after 0] - $high}] [expr {[lindex $after 1] - $low}] \
    [expr {[lindex $after 2] - $nominal_high}]]
}

set clocks [get_property $root clocks]
if {[llength $clocks] != 1} {
  puts "\[ERROR\] [llength $clocks] clocks at [get_full_name $root] in $mode"
  exit 1
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set period [ps [$clock period]]
lassign [tree_sinks $root] sinks tree_cells loads
if {[llength $sinks] == 0} {
  puts "\[ERROR\] no clock sink under [get_full_name $root]"
  exit 1
}

set report [open [file join $::env(REPORTS_DIR) rate_switch_${mode}_$corner.txt] w]
puts $report "$mode $corner: $clock_name at [get_full_name $root], period [format %.3f $period] ps,\
  [llength $sinks] clock pins and $loads dummy loads under [llength $tree_cells] tree cells,\
  parasitics $parasitics"
puts $report ""

# Enable checks against their own clock, then pulse widths, each with the constraints'
# derates and again without them. An enable gate has data checks from the constraints
# or, on a NAND2, the clock gating check that OpenSTA infers. OpenSTA infers none on a
# NAND2 whose clock arc the mode cuts, so there a missing check is shown as such.
set figures {}
foreach derate {sdc none} {
  if {$derate eq "none"} {
    unset_timing_derate
  }

  foreach {pin enable} $enables {
    set gate_output [get_pins -of_objects [[get_pins $pin] instance] -filter "direction == output"]
    foreach {check min_max} {setup max hold min} {
      set ends [find_timing_paths -to [get_pins $pin] -path_delay $min_max -group_path_count 1]
      if {[llength $ends] == 0 || !([[lindex $ends 0] is_data_check] || [[lindex $ends 0] is_gated_clock])} {
        if {$mode ne "shift" && [llength [get_property $gate_output clocks]]} {
          puts "\[ERROR\] no $check check at $pin in $mode"
          exit 1
        }
        dict set figures $derate check $pin $check "-"
        continue
      }
      dict set figures $derate check $pin $check [format %.1f [ps [[lindex $ends 0] slack]]]
      if {$derate eq "sdc"} {
        puts $report "$check check of $enable at $pin, derates of the constraints:"
        sta::redirect_string_begin
        report_checks -to [get_pins $pin] -path_delay $min_max -format full_clock_expanded -digits 1
        puts $report [sta::redirect_string_end]
      }
    }
  }

  # the shortest high and low phase of each group, and where
  foreach kind {mux register sram} {
    set group($kind) {}
  }
  foreach pin [concat [list $root] $sinks] {
    if {$pin eq $root} {
      set kind mux
    } elseif {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      set kind sram
    } else {
      set kind register
    }
    set phase [phases $pin]
    if {$phase eq ""} {
      puts "\[ERROR\] [get_full_name $pin] has no $clock_name arrival"
      exit 1
    }
    lappend group($kind) [list [get_full_name $pin] {*}[lrange $phase 0 3]]
    if {$kind eq "sram"} {
      dict set figures $derate sram [get_full_name $pin] [lrange $phase 0 3]
    }
  }
  foreach kind {mux register sram} {
    set row [list $kind [llength $group($kind)]]
    foreach column {1 2 3 4} {
      set shortest [lindex [lsort -real -index $column $group($kind)] 0]
      lappend row [lindex $shortest $column] [lindex $shortest 0]
    }
    lappend pulses($derate) $row
  }
}

set width 12
foreach {pin enable} $enables {
  set width [expr {max($width, [string length [pin_label $pin]])}]
}
puts $report [format "%-6s %-5s %-7s %-*s %-7s %9s %9s" mode corner derates $width pin check slack enable]
foreach derate {sdc none} {
  foreach {pin enable} $enables {
    foreach check {setup hold} {
      puts $report [format "%-6s %-5s %-7s %-*s %-7s %9s %9s" $mode $corner $derate $width \
        [pin_label $pin] $check [dict get $figures $derate check $pin $check] $enable]
    }
  }
}
puts $report ""

# Pulse widths against the limit, the shortest of each group. With the derates only the
# early and late figures mean anything.
puts $report [format "%-6s %-5s %-7s %-8s %-8s %6s %8s %8s %-6s  %s" mode corner derates edges sinks count \
  high low limit "shortest high / shortest low at"]
set short {}
foreach derate {sdc none} {
  foreach row $pulses($derate) {
    lassign $row kind count high high_pin low low_pin nominal_high nominal_high_pin nominal_low nominal_low_pin
    set lines [list early/late $high $low $high_pin $low_pin]
    if {$derate eq "none"} {
      lappend lines late $nominal_high $nominal_low $nominal_high_pin $nominal_low_pin
    }
    foreach {edges high low high_pin low_pin} $lines {
      set verdict [expr {$high < $limit || $low < $limit ? "short" : "met"}]
      if {$derate eq "none" && $verdict eq "short" && $kind ne "sram"} {
        dict set short [expr {$high < $low ? $high_pin : $low_pin}] 1
      }
      set at [expr {$high_pin eq $low_pin ? $high_pin : "$high_pin / $low_pin"}]
      puts $report [format "%-6s %-5s %-7s %-8s %-8s %6d %8.2f %8.2f %-6s  %s" $mode $corner $derate $edges \
        $kind $count $high $low $verdict $at]
    }
  }
}
puts $report ""

puts $report [format "%-6s %-5s %-64s %8s %8s %8s %8s %8s %8s" mode corner "SRAM clock pin" high_sdc low_sdc \
  high low high_late low_late]
dict for {name phase} [dict get $figures sdc sram] {
  puts $report [format "%-6s %-5s %-64s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $mode $corner $name \
    {*}[lrange $phase 0 1] {*}[dict get $figures none sram $name]]
}
puts $report ""

# OpenSTA's own pulse-width check, with the limit set on the clock at the mux
set_min_pulse_width -high $limit $clock
set_min_pulse_width -low $limit $clock
sta::redirect_string_begin
report_check_types -min_pulse_width -verbose -digits 2
set tool [sta::redirect_string_end]
puts $report "OpenSTA min_pulse_width check, $limit ps on $clock_name, no derates:"
puts $report [expr {[string trim $tool] eq "" ? "(nothing reported)\n" : $tool}]

# Where a phase without derates is short, the clock path to the mux output and to the
# register pin with the shortest phase, with the change of either phase across each pin.
set mux_path [clock_path $root rise max]
set mux_inputs {}
foreach step [$mux_path pins] {
  if {![$step is_top_level_port] && [$step is_load] && [lsearch -exact $mux_cells [$step instance]] >= 0} {
    dict set mux_inputs [$step instance] $step
  }
}
foreach name [dict keys $short] {
  set pin [get_pins $name]
  set path [clock_path $pin rise max]
  puts $report "clock path to $name, no derates:"
  puts $report [format "%-64s %-22s %8s %8s %8s %8s %8s %8s %7s %7s %7s" pin cell rise_min rise_max \
    fall_min fall_max high low d_high d_low d_late]
  set previous ""
  foreach step [lreverse [$path pins]] {
    set phase [phases $step]
    lassign $phase high low nominal_high nominal_low arrivals
    set cell [expr {[$step is_top_level_port] ? "port" : [get_property [$step instance] ref_name]}]
    if {$previous eq ""} {
      set change {"" "" ""}
    } else {
      set change [lmap value [phase_change $previous $phase] {format %+.2f $value}]
    }
    puts $report [format "%-64s %-22s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %7s %7s %7s" [get_full_name $step] $cell \
      {*}$arrivals $high $low {*}$change]
    set previous $phase
  }
  puts $report ""
}

# the same changes across every cell of the tree, by cell type
if {[dict size $short]} {
  set by_master {}
  foreach cell [concat [dict keys $mux_inputs] $tree_cells] {
    set master [get_property $cell ref_name]
    if {[dict exists $mux_inputs $cell]} {
      set input [dict get $mux_inputs $cell]
    } elseif {[string match ICG* $master]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    dict lappend by_master $master [phase_change [phases $input] [phases $output]]
  }
  puts $report [format "%-24s %6s %10s %10s %10s %10s %10s" "cell type" count d_high_mean d_high_min d_low_mean \
    d_low_min d_late_mean]
  dict for {master changes} $by_master {
    set row {}
    foreach column {0 1 2} {
      set values [lmap change $changes {lindex $change $column}]
      lappend row [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values]
    }
    puts $report [format "%-24s %6d %+10.2f %+10.2f %+10.2f %+10.2f %+10.2f" $master [llength $changes] \
      {*}[lrange $row 0 4]]
  }
  puts $report ""
}
close $report

set report [open [file join $::env(REPORTS_DIR) rate_switch_${mode}_$corner.txt]]
puts [read $report]
close $report
