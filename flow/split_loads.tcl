# Load splitting ahead of an ECO round's route, in place of repair_design.
#
# A round's detailed route routes every net again and moves slews: on the first ECO run
# the SHIFT round's route took two buffers' nets (72 and 74 loads, wire-dominated, the
# driver's own output slew 14 ps) from 291.7 ps at FF to 331 ps, over the 320 ps limit.
# repair_design, run at that point, inserted nothing (EST-0027) or stopped on RSZ-0074.
# So a net whose worst load slew, on the parasitics of the routed database, is within
# the given fraction of the limit has its loads split by position into groups of at most
# group_size pins, each group behind one buffer placed at the group's centre (the
# detailed placement that follows moves it to a legal site). The driver then drives the
# buffers only.
#
# The limit is the libraries' default_max_transition (the constraints set none), which
# sta::max_slew_check_limit returns; every pin of the standard cells has it.

# Bisects a list of {iterm x y} along its longer side at the median until each part
# has at most size entries.
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $high ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

# Returns the number of buffers inserted.
proc split_slow_nets {fraction group_size buffer_cell {min_loads 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0} {
    puts "\[ERROR\] no slew limit to split nets against"
    exit 1
  }
  set threshold [expr {$fraction * $limit}]
  puts "splitting nets with a load slew over [format %.1f $threshold] ps (limit [format %.1f $limit] ps)"
  set inserted 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
      continue
    }
    set loads {}
    set worst 0
    set skip 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
        set skip 1
        break
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[$mterm getName]"]
      if {$pin eq ""} {
        set skip 1
        break
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y]
    }
    if {$skip || [llength $loads] < $min_loads || $worst < $threshold} {
      continue
    }
    set name [$net getName]
    set groups [split_groups $loads $group_size]
    puts "split: $name, [llength $loads] loads, worst slew [format %.1f $worst] ps, [llength $groups] groups"
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {double($sx) / [llength $group] / $dbu}]
      set y [expr {double($sy) / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins \
        -location [list $x $y] -buffer_name slew_split_$inserted -net_name slew_split_net_$inserted
      incr inserted
    }
    incr split
  }
  puts "nets split: $split, buffers inserted: $inserted"
  return $inserted
}
