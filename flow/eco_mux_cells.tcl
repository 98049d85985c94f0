source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]

# one mode at one corner, on a copy held in memory and never written back
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
if {$mode ni {full half}} {
  puts "\[ERROR\] the mux cells are studied in full and half, not $mode"
  exit 1
}
read_ungated_libraries [list $corner]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
puts "names rewritten: [rewrite_names]"

# parasitics of the release netlist
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file join $::env(RESULTS_DIR) eco_mux_cells_${mode}_$corner.spef]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement -spef_file $spef
  set parasitics "placement estimate"
}

# NAND form of the mux
# The four cells sit unlegalized at the AO222's origin. The nets between them have no
# wires and load only their pins.
set prefix u_tx_clock_mux
set ao222 [$block findInst $prefix.u_mux]
lassign [$ao222 getLocation] mux_x mux_y
set ao222_nets {}
foreach iterm [$ao222 getITerms] {
  if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
    dict set ao222_nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
odb::dbInst_destroy $ao222

set db [ord::get_db]
set nand2_start NAND2x1_ASAP7_75t_SL
set nand3_start NAND3x1_ASAP7_75t_SL
foreach {name master} [list u_full_nand $nand2_start u_half_nand $nand2_start u_scan_nand $nand2_start \
  u_mux_nand $nand3_start] {
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix.$name]
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus PLACED
}
set pin_map {A1 u_full_nand/A A2 u_full_nand/B B1 u_half_nand/A B2 u_half_nand/B C1 u_scan_nand/A
  C2 u_scan_nand/B Y u_mux_nand/Y}
dict for {pin target} $pin_map {
  lassign [split $target /] name new_pin
  [[$block findInst $prefix.$name] findITerm $new_pin] connect [dict get $ao222_nets $pin]
}
set sources {full half scan}
foreach source $sources {
  set net [odb::dbNet_create $block $prefix.${source}_clock_n]
  $net setSigType CLOCK
  [[$block findInst $prefix.u_${source}_nand] findITerm Y] connect $net
  set source_net($source) $net
}

proc assign_inputs {order} {
  set nand3 [[ord::get_db_block] findInst $::prefix.u_mux_nand]
  foreach pin {A B C} {
    [$nand3 findITerm $pin] disconnect
  }
  foreach source $order pin {A B C} {
    [$nand3 findITerm $pin] connect $::source_net($source)
  }
}
assign_inputs $sources

# The parasitics move with the nets: each AO222 pin in the SPEF is renamed to the NAND pin
# that took its net, so the clock source wires and the CK_TX root keep their RC.
set in [open $spef]
set text [read $in]
close $in
set names {}
foreach {- index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $text] {
  dict set names $index [string map {\\ ""} $name]
}
set references [list $prefix.u_mux [string map {. \\.} $prefix.u_mux]]
dict for {index name} $names {
  if {$name eq "$prefix.u_mux"} {
    lappend references $index
  }
}
set renames {}
dict for {pin target} $pin_map {
  lassign [split $target /] name new_pin
  foreach reference $references {
    lappend renames "$reference:$pin " "$prefix.$name:$new_pin "
  }
}
set text [regsub -all -line { \*D AO222\S+} [string map $renames $text] ""]
set spef_eco [file rootname $spef]_nand.spef
set out [open $spef_eco w]
puts -nonewline $out $text
close $out

if {![regexp -line {^\*C_UNIT (\S+) (FF|PF)$} $text -> cap_scale cap_unit]} {
  puts "\[ERROR\] no capacitance unit in $spef"
  exit 1
}
set cap_scale [expr {$cap_scale * ($cap_unit eq "PF" ? 1000.0 : 1.0)}]
set mux_net_names [lmap net [dict values $ao222_nets] {$net getName}]
set extracted_cap {}
foreach {- net cap} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)$} $text] {
  if {[dict exists $names $net]} {
    set net [dict get $names $net]
  }
  set net [string map {\\ ""} $net]
  if {$net in $mux_net_names} {
    dict set extracted_cap $net [expr {$cap * $cap_scale}]
  }
}
if {[dict size $extracted_cap] != [dict size $ao222_nets]} {
  puts "\[ERROR\] [dict size $extracted_cap] of [dict size $ao222_nets] mux nets found in $spef"
  exit 1
}
unset text
read_spef -corner $corner $spef_eco

proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc wire_cap {name} {
  return [sta::capacitance_sta_ui [[get_nets $name] wire_capacitance [sta::cmd_scene] max]]
}

# If a net lost its annotation with the change of its driver, it gets its extracted
# capacitance as a lumped load.
proc check_wires {} {
  set lines {}
  dict for {name cap} $::extracted_cap {
    set now [wire_cap $name]
    if {abs($now - $cap) > 0.001} {
      set_load $cap [get_nets $name]
      lappend lines [format "%-32s %8.4f fF against %.4f fF in the SPEF, set as a load" $name $now $cap]
    } else {
      lappend lines [format "%-32s %8.4f fF as in the SPEF" $name $now]
    }
  }
  foreach source $::sources {
    set name [$::source_net($source) getName]
    lappend lines [format "%-32s %8.4f fF" $name [wire_cap $name]]
  }
  return $lines
}
puts [join [check_wires] \n]

# constraints in NAND form, from the patched copy of the sources
set eco_sources [file normalize build/eco/src]
if {![file exists $eco_sources/constraints/$mode.sdc]} {
  puts "\[ERROR\] no patched constraints in $eco_sources"
  exit 1
}
# the patched mode files source their own files by paths from the repository root
read_constraints $eco_sources/constraints/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set active [dict get {full u_full_nand half u_half_nand} $mode]
set source_name [dict get {full full half half} $mode]
set input_pin [get_pins $prefix.$active/A]
set root [get_pins $prefix.u_mux_nand/Y]
set clocks [get_property $root clocks]
if {[llength $clocks] != 1} {
  puts "\[ERROR\] [llength $clocks] clocks at $prefix.u_mux_nand/Y in $mode"
  exit 1
}
set clock_name [get_name [lindex $clocks 0]]
set period [ps [[lindex $clocks 0] period]]
set half_period [expr {$period / 2}]

# Early and late arrivals of both edges. Behind an inverting stage the rise comes from
# the source's falling edge and the phases are taken half a period on.
proc edges {pin} {
  # Only a clock query brings the arrivals up to date after a swap.
  get_property $pin clocks
  set values {}
  foreach {transition min_max} {rise max fall max rise min fall min} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $min_max]
    if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock} [$path tag] -> clock edge] || $clock ne $::clock_name} {
      puts "\[ERROR\] no $transition $min_max arrival at [get_full_name $pin]"
      exit 1
    }
    lappend values [ps [$path arrival]]
    set from($transition) $edge
  }
  lappend values [expr {$from(rise) eq "v" ? $::half_period : 0.0}]
  return $values
}

# Distortion is the nominal high phase (both edges late) less half the source period, so
# a positive figure shortens the low phase. The bound takes the early closing edge.
proc phase {pin} {
  lassign [edges $pin] rise fall rise_early fall_early shift
  set high [expr {$fall - $rise + $shift}]
  set bound [expr {min($fall_early - $rise + $shift, $rise_early + $::period - $fall - $shift)}]
  return [list $rise $fall $high [expr {$::period - $high}] [expr {$high - $::half_period}] $bound]
}

# replace_cell drops the arcs that set_disable_timing cut on the instance, so the
# enable arc of a NAND2 is cut again after each swap.
proc swap {inst cell} {
  replace_cell $inst $cell
  if {[string match *_nand $inst] && [string match NAND2* $cell]} {
    set_disable_timing -from B -to Y [get_cells $inst]
  }
}

proc dont_use {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc candidates {pattern} {
  set cells {}
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    if {![dont_use $name]} {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

set nand2_cells [candidates {NAND2x*_ASAP7_75t_*}]
set nand3_cells [candidates {NAND3x*_ASAP7_75t_*}]
set report_file [file join $::env(REPORTS_DIR) eco_mux_cells_${mode}_$corner.txt]
set report [open $report_file w]
puts $report "$mode $corner: $clock_name at $prefix.u_mux_nand/Y, half period [format %.3f $half_period] ps,\
  parasitics $parasitics, no derates"
puts $report "nand2: $nand2_cells"
puts $report "nand3: $nand3_cells"
puts $report ""

# path from the clock port to the mux input
set path [sta::vertex_worst_arrival_path_rf [lindex [$input_pin vertices] 0] rise max]
set upstream [lreverse [$path pins]]
puts $report "clock path from the port to $prefix.$active/A:"
puts $report [format "%-48s %-24s %9s %9s %9s %9s" pin cell rise fall distortion change]
set previous ""
foreach pin $upstream {
  lassign [phase $pin] rise fall - - distortion
  set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
  set change ""
  if {$previous ne ""} {
    set change [format %+.2f [expr {$distortion - $previous}]]
  }
  puts $report [format "%-48s %-24s %9.2f %9.2f %+9.2f %9s" [get_full_name $pin] $cell $rise $fall $distortion $change]
  set previous $distortion
}
puts $report ""

# every candidate pair on every NAND3 input
# Only the active source's NAND2 and the NAND3 move the mode's clock. The other NAND2s
# hold their NAND3 inputs high and are left as they are.
puts $report [format "%-6s %-5s %-22s %-22s %-3s %9s %9s %8s %8s %8s %8s %8s %8s %8s" mode corner nand2 nand3 pin \
  rise fall high low shortest bound upstream mux total]
set rows {}
foreach position {0 1 2} {
  set order [lsearch -all -inline -not -exact $sources $source_name]
  set order [linsert $order $position $source_name]
  assign_inputs $order
  set pin [lindex {A B C} $position]
  foreach nand2 $nand2_cells {
    swap $prefix.$active $nand2
    foreach nand3 $nand3_cells {
      swap $prefix.u_mux_nand $nand3
      set before [lindex [phase $input_pin] 4]
      lassign [phase $root] rise fall high low total bound
      set row [list $mode $corner $nand2 $nand3 $pin $rise $fall $high $low [expr {min($high, $low)}] $bound \
        $before [expr {$total - $before}] $total]
      puts $report [format "%-6s %-5s %-22s %-22s %-3s %9.2f %9.2f %8.2f %8.2f %8.2f %8.2f %+8.2f %+8.2f %+8.2f" {*}$row]
      lappend rows $row
    }
  }
}
puts $report ""
puts $report "wire capacitance after the sweep:"
puts $report [join [check_wires] \n]
puts $report ""

# Upstream cells swapped one at a time for every allowed buffer, with the mux cells of
# the first row, against the distortion at the mux input and its rise arrival.
assign_inputs [linsert [lsearch -all -inline -not -exact $sources $source_name] 0 $source_name]
swap $prefix.$active [lindex $nand2_cells 0]
swap $prefix.u_mux_nand [lindex $nand3_cells 0]
lassign [phase $input_pin] base_rise - - - base_distortion
puts $report [format "upstream cells, mux input at %.2f ps rise with %+.2f ps distortion:" $base_rise $base_distortion]
puts $report [format "%-32s %-24s %-24s %9s %9s" instance cell swapped distortion rise_change]
foreach pin $upstream {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [$pin instance]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {x*_ASAP7_75t_*} pattern
  set swaps {}
  foreach other [candidates $pattern] {
    swap $name $other
    lassign [phase $input_pin] rise - - - distortion
    lappend swaps [list $other $distortion [expr {$rise - $base_rise}]]
  }
  swap $name $master
  foreach swap [lsort -real -index 1 $swaps] {
    puts $report [format "%-32s %-24s %-24s %+9.2f %+9.2f" $name $master {*}$swap]
  }
}
puts $report ""
close $report

# Best pair over both corners, by the worst distortion at the mux output. It is printed
# once the other corner's report is there.
proc read_rows {file} {
  set rows {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[llength $line] == 14 && [lindex $line 0] in {full half} && [string is double [lindex $line 13]]} {
      lappend rows $line
    }
  }
  close $in
  return $rows
}

set tables {}
foreach run {full:slow full:fast half:slow half:fast} {
  set file [file join $::env(REPORTS_DIR) eco_mux_cells_[string map {: _} $run].txt]
  if {[file exists $file]} {
    foreach row [read_rows $file] {
      lassign $row row_mode row_corner nand2 nand3 pin
      dict set tables $row_mode [list $nand2 $nand3 $pin] $row_corner [lindex $row 13]
    }
  }
}
set summary [open $report_file a]
set rankings {}
foreach summary_mode {full half} {
  if {![dict exists $tables $summary_mode]} {
    continue
  }
  set ranked {}
  dict for {key by_corner} [dict get $tables $summary_mode] {
    if {[dict size $by_corner] == 2} {
      set worst [tcl::mathfunc::max {*}[lmap value [dict values $by_corner] {expr {abs($value)}}]]
      lappend ranked [list {*}$key [dict get $by_corner slow] [dict get $by_corner fast] $worst]
    }
  }
  if {[llength $ranked] == 0} {
    continue
  }
  set ranked [lsort -real -index 5 $ranked]
  dict set rankings $summary_mode $ranked
  puts $summary "$summary_mode, ranked by the worst distortion at the mux output over slow and fast:"
  puts $summary [format "%-22s %-22s %-3s %8s %8s %8s" nand2 nand3 pin slow fast worst]
  foreach entry [lrange $ranked 0 11] {
    puts $summary [format "%-22s %-22s %-3s %+8.2f %+8.2f %8.2f" {*}$entry]
  }
  puts $summary ""
}

# FULL and HALF share the NAND3 on different inputs. Each FULL entry takes the best HALF
# entry that fits it, and ck_scan the input left over.
if {[dict exists $rankings full] && [dict exists $rankings half]} {
  puts $summary "full with its half partner, ranked by full:"
  puts $summary [format "%-22s %-22s %-3s %8s %8s %-22s %-3s %8s %8s %-4s" full_nand2 nand3 pin slow fast half_nand2 \
    pin slow fast scan]
  foreach entry [lrange [dict get $rankings full] 0 11] {
    lassign $entry nand2 nand3 pin slow fast
    foreach partner [dict get $rankings half] {
      lassign $partner half_nand2 half_nand3 half_pin half_slow half_fast
      if {$half_nand3 eq $nand3 && $half_pin ne $pin} {
        set scan_pin [lsearch -all -inline -not -regexp {A B C} "$pin|$half_pin"]
        puts $summary [format "%-22s %-22s %-3s %+8.2f %+8.2f %-22s %-3s %+8.2f %+8.2f %-4s" $nand2 $nand3 $pin $slow \
          $fast $half_nand2 $half_pin $half_slow $half_fast $scan_pin]
        break
      }
    }
  }
  puts $summary ""
}
close $summary

set in [open $report_file]
puts [read $in]
close $in
