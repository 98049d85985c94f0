source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
read_constraints constraints/full.sdc
check_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um, nearly three times M5, so the tree is
# estimated on the layers it is routed on.
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# tx clock mux
# Placement pulls the mux toward its enables and the scan clock, far from ck_txf and
# ck_txh on the north edge. It is moved with the rest of its module to the middle of the
# CK_TX registers, where the tree starts, and both clock muxes take SLVT.
set xs {}
set ys {}
foreach register [all_registers -clock [get_clocks CK_TXF] -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[string match u_tx_clock_mux.* [$inst getName]]} {
    continue
  }
  lappend xs [lindex [$inst getLocation] 0]
  lappend ys [lindex [$inst getLocation] 1]
}
set mux_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set mux_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
foreach inst [$block getInsts] {
  if {[string match u_tx_clock_mux.* [$inst getName]]} {
    $inst setLocation $mux_x $mux_y
  }
}
foreach name {u_tx_clock_mux.u_mux u_fab_clock_root.u_mux} {
  set inst [$block findInst $name]
  regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL slvt
  $inst swapMaster [[ord::get_db] findMaster $slvt]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set micron [$block getDbUnitsPerMicron]
lassign [[$block findInst u_tx_clock_mux.u_mux] getLocation] x y
puts [format "tx clock mux at %.1f %.1f um" [expr {double($x) / $micron}] [expr {double($y) / $micron}]]

# SRAM clock pins off the tree
# The tree builder puts macros on a separate tree of their own, which clocks them well
# before the registers, so the pins are hung on the register tree after it is built.
set srams {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [get_cells [$inst getName]]
  lappend srams $sram
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set root [[[$iterm getNet] getFirstOutput] getInst]
      lappend sram_clock_pins [list $iterm $root]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clock_pins]"

# stall clock gates at leaf level
# Each stall gate clocked 1,200 to 1,800 flip-flops from trunk level, so the tree put 40 to
# 60 ps of balancing delay ahead of the ungated registers. The gate is replaced by copies on
# the same enables and clock, one beside each group of about 128 flip-flops, taken in
# columns by x and then rows by y. A group never spans a replay SRAM: the sinks are first
# split by the channel between SRAMs that they lie in, or by the side of the SRAM band,
# because a copy at the middle of a group on both sides of an SRAM was legalized to one
# side and clocked the other over 40 to 60 um of leaf wire.
set cluster_size 128
set barriers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box getDX] > 15 * [$block getDbUnitsPerMicron]} {
    lappend barriers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc sink_region {x y barriers} {
  set inside 0
  set gap 0
  foreach barrier $barriers {
    lassign $barrier x1 y1 x2 y2
    if {$y >= $y1 && $y <= $y2} {
      set inside 1
      if {$x2 <= $x} {
        incr gap
      }
    }
  }
  if {$inside} {
    return "channel $gap"
  }
  return [expr {$y < [lindex $barriers 0 1] ? "below" : "above"}]
}

set clones 0
foreach gate {u_fetch_gate u_align_gate u_frame_gate} {
  set icg [$block findInst $gate.g_x2.u_icg]
  set gated [[$icg findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set regions {}
  foreach sink $sinks {
    dict lappend regions [sink_region [lindex $sink 1] [lindex $sink 2] $barriers] $sink
  }
  # A region of fewer than half a group joins the largest one, because the tree builder
  # padded the shallow tree of a 32-register copy with six delay buffers, 37 ps past
  # every other CK_TX register.
  set largest ""
  dict for {region region_sinks} $regions {
    if {$largest eq "" || [llength $region_sinks] > [llength [dict get $regions $largest]]} {
      set largest $region
    }
  }
  dict for {region region_sinks} $regions {
    if {$region ne $largest && [llength $region_sinks] < $cluster_size / 2} {
      dict lappend regions $largest {*}$region_sinks
      dict unset regions $region
    }
  }
  set index 0
  dict for {region region_sinks} $regions {
    set count [llength $region_sinks]
    set columns [expr {max(1, round(sqrt(double($count) / $cluster_size)))}]
    set by_x [lsort -integer -index 1 $region_sinks]
    for {set column 0} {$column < $columns} {incr column} {
      set column_sinks [lrange $by_x [expr {$count * $column / $columns}] \
        [expr {$count * ($column + 1) / $columns - 1}]]
      set column_sinks [lsort -integer -index 2 $column_sinks]
      set column_count [llength $column_sinks]
      set rows [expr {max(1, round(double($column_count) / $cluster_size))}]
      for {set row 0} {$row < $rows} {incr row} {
        set cluster [lrange $column_sinks [expr {$column_count * $row / $rows}] \
          [expr {$column_count * ($row + 1) / $rows - 1}]]
        set clone [odb::dbInst_create $block [$icg getMaster] ${gate}_leaf_$index]
        foreach iterm [$icg getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && $net ne $gated} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set net [odb::dbNet_create $block ${gate}_leaf_clock_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $cluster {
          lassign $sink iterm x y
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $clone setPlacementStatus PLACED
        incr index
      }
    }
  }
  puts "$gate: [llength $sinks] flip-flops on $index copies in [dict size $regions] regions"
  incr clones $index
  odb::dbInst_destroy $icg
  odb::dbNet_destroy $gated
}
puts "stall gate copies: $clones"
detailed_placement

proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_cells {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict incr added [[$inst getMaster] getName]
    }
  }
  return $added
}

# tree
set before [cell_names]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets
puts "clock tree cells: [new_cells $before]"

# trunk buffer places
# The tree builder puts each trunk buffer at a branch point of its H-tree, which need not
# lie near the sinks that the clustering gives it: on the release 1.4 tree the level-4
# buffer of the north-west tx_data registers and lane-0 SRAMs sat 40 um east of and 40 to
# 95 um south of its loads, so one net carried 137 um of wire to the farthest one. Each
# trunk buffer, deepest level first, is moved along the line from its driver to the
# centroid of its loads, to the point off the macros at which the sum of the squares of
# the two wire lengths (driver to buffer, buffer to its farthest load) is least, since a
# wire's delay grows with the square of its length. A move is kept only where that sum
# falls by a fifth or more. CK_FAB's tree is left as built: its longest branch is far
# inside the insertion limit, and on the release 1.4 placement the same moves raised its
# insertion at SS from 229.0 to 233.0 ps.
proc manhattan {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc inside_macro {x y macros} {
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc trunk_cost {dx dy x y loads} {
  set far 0
  foreach load $loads {
    set far [expr {max($far, [manhattan $x $y {*}$load])}]
  }
  return [list [expr {double([manhattan $dx $dy $x $y]) ** 2 + double($far) ** 2}] \
    [expr {[manhattan $dx $dy $x $y] + $far}]]
}

set macro_margin [expr {2 * $micron}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
  }
}
set trunks {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level] && $level > 0
      && ![string match *clk_fab* [$inst getName]]} {
    lappend trunks [list $level $inst]
  }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $trunks] {
  set inst [lindex $entry 1]
  set output [[$inst findITerm Y] getNet]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$output eq "NULL" || $driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y]
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $loads] == 0} {
    continue
  }
  set cx [expr {$sum_x / [llength $loads]}]
  set cy [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] bx by
  lassign [trunk_cost $dx $dy $bx $by $loads] cost length
  set best_cost $cost
  set best ""
  for {set step 0} {$step <= 20} {incr step} {
    set x [expr {round($dx + ($cx - $dx) * $step / 20.0)}]
    set y [expr {round($dy + ($cy - $dy) * $step / 20.0)}]
    if {[inside_macro $x $y $macros]} {
      continue
    }
    lassign [trunk_cost $dx $dy $x $y $loads] try_cost try_length
    if {$try_cost < $best_cost} {
      set best_cost $try_cost
      set best [list $x $y $try_length]
    }
  }
  if {$best eq "" || $best_cost > 0.8 * $cost} {
    continue
  }
  lassign $best x y new_length
  $inst setLocation $x $y
  puts [format "trunk buffer %s moved %.1f um, driver to farthest load %.1f to %.1f um" \
    [$inst getName] [expr {double([manhattan $bx $by $x $y]) / $micron}] \
    [expr {double($length) / $micron}] [expr {double($new_length) / $micron}]]
  incr moved
}
puts "trunk buffers moved: $moved"

# Walk from a net back through buffers to the gate that drives the clock.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# SRAM clock pins on the register tree
# An SRAM clock pin loads as much as 50 flip-flops, so each pin gets a buffer of its
# own beside it, fed from the same net as the nearest leaf buffer that clocks only
# flip-flops. The pin then sees that leaf's latency without slowing its registers.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers < 4 || $others > 0} {
    continue
  }
  dict lappend leaves [clock_root $net] [$driver getInst]
}
# stray sinks
# The first pass's tree put u_mailbox.forward_held[28] on a CK_FAB leaf whose other 14
# sinks and buffer lie 130 um away, and its clock pin saw 87.2 ps of slew at sign-off.
# A register more than 60 um from its leaf buffer moves to the nearest leaf buffer of
# the same root, if that lies within 20 um. On the first pass's tree this moved 19
# registers, each to a buffer 2 to 8 um away.
set stray_limit [expr {60 * $micron}]
set near_limit [expr {20 * $micron}]
set strays 0
dict for {root leaf_list} $leaves {
  foreach leaf $leaf_list {
    lassign [$leaf getLocation] leaf_x leaf_y
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $stray_limit} {
        continue
      }
      set best ""
      foreach other $leaf_list {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq $leaf || $best_distance > $near_limit} {
        puts [format "stray sink %s: no leaf within %.0f um" [[$iterm getInst] getName] [expr {double($near_limit) / $micron}]]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "stray sink %s/%s from %s to %s, %.1f um" [[$iterm getInst] getName] $pin \
        [$leaf getName] [$best getName] [expr {double($best_distance) / $micron}]]
      incr strays
    }
  }
}
puts "stray sinks moved: $strays"

set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s beside %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {double($best_distance) / $micron}]]
  incr index
}

# legal tree
detailed_placement
global_connect
write_db [file rootname $::env(FLOW_OUTPUT)]_tree.odb

# constraints with the tree
set ::clock_tree_built 1
read_constraints constraints/full.sdc
estimate_parasitics -placement

report_clock_latency -digits 1

# register branch padding
# The latency balancer pads the ungated CK_TX register tree with delay buffers below the
# mux to meet the gated trees. Where the register tree's earliest sink still comes after the
# earliest gated sink, the padding only delays every ungated register, the output registers
# and the SRAMs on its leaves included, and adds nothing to the balance. Delay buffers are
# then taken out one at a time from the mux side, while that stays so.
proc ck_tx_sink_latencies {} {
  set block [ord::get_db_block]
  set ungated {}
  set gated {}
  foreach register [all_registers -clock [get_clocks CK_TXF] -clock_pins] {
    set arrival [get_property $register arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
      continue
    }
    set net [[sta::sta_to_db_pin $register] getNet]
    set root [clock_root $net]
    if {$root eq ""} {
      continue
    }
    if {[string match u_tx_clock_mux.u_mux [$root getName]]} {
      lappend ungated $arrival
    } elseif {[string match *_gate_leaf_* [$root getName]]} {
      lappend gated $arrival
    }
  }
  return [list [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::min {*}$gated]]
}

proc register_delay_buffer {} {
  set net [[[ord::get_db_block] findInst u_tx_clock_mux.u_mux] findITerm Y]
  foreach iterm [[$net getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match delaybuf_* [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

while {1} {
  lassign [ck_tx_sink_latencies] ungated_min gated_min
  set buffer [register_delay_buffer]
  puts [format "register branch: earliest ungated sink %.1f ps, earliest gated sink %.1f ps" \
    $ungated_min $gated_min]
  if {$buffer eq "" || $ungated_min <= $gated_min} {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  puts "register branch: [$buffer getName] taken out"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Open the half-rate arc through the mux and free scan_en, so that one pass sees both
# PHY clocks on the CK_TX registers and the shift paths of every chain. The two clocks
# have no hold relation between them, and the mode constraints come back after repair.
unset_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]
unset_case_analysis [get_ports scan_en]

proc report_sram_hold {srams} {
  set worst ""
  set failing 0
  foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "SRAM input hold: worst %.1f ps, %d pins failing" $worst $failing]
}

# timing repair
# The copies of each stall gate share its enable net, which now spans the die, so the
# nets are buffered before setup is judged.
set before [cell_names]
repair_design -slew_margin 10 -cap_margin 10
puts "design repair cells: [new_cells $before]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_sram_hold $srams
# The delay cells carry xp in their names and fall under the platform's list.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
set before [cell_names]
repair_timing -setup -setup_margin 10 -max_utilization 70
puts "setup repair cells: [new_cells $before]"
set before [cell_names]
repair_timing -hold -hold_margin 10 -max_utilization 70
puts "hold repair cells: [new_cells $before]"
report_worst_slack -min -digits 1
report_sram_hold $srams

set_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(FLOW_OUTPUT)
