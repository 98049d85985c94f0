proc fail {message} {
  puts "\[ERROR\] $message"
  exit 1
}

set corner $::env(LEAKAGE_CORNER)
set out $::env(LEAKAGE_OUT)
if {![dict exists {SS WC TT TC FF BC} $corner]} {
  fail "unknown corner $corner, expected SS, TT or FF"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7

# libraries as the flow lists them
# The platform appends the other flavours to lists taken from the environment, so make
# runs in a clean one, else a flow session would get every file twice.
set variable "[dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES"
set project [file normalize [file join [file dirname [info script]] ..]]
set libraries [exec env -i PATH=$::env(PATH) make -s --no-print-directory -C $project \
  -f flow/config.mk -f $platform_dir/config.mk PLATFORM_DIR=$platform_dir \
  --eval "libraries: ; @echo \$($variable) \$(ADDITIONAL_LIBS)" libraries]
foreach flavour {RVT LVT SLVT} {
  if {[lsearch -glob $libraries *_${flavour}_${corner}_*] < 0} {
    fail "no $flavour library at $corner"
  }
}
source $platform_dir/liberty_suppressions.tcl
foreach file $libraries {
  if {![file readable $file]} {
    fail "missing library $file"
  }
  read_liberty $file
}

# No constraints or activity are read, so the state-dependent leakage tables are
# weighted by OpenSTA's default pin probabilities.
read_db $::env(LEAKAGE_INPUT)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# cells on a clock net
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# class, flavour and unit of every instance
proc row {sums key} {
  expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0}}
}
set classes [open $out.classes.tsv.part w]
puts $classes "instance\tcell\tclass\tflavour\tunit"
set physical_masters [dict create]
set sums [dict create]
set total 0.0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set leakage [lindex [sta::instance_power $cell $scene] 2]
  set total [expr {$total + $leakage}]

  if {![dict exists $physical_masters $master_name]} {
    set physical 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set physical 0
      }
    }
    dict set physical_masters $master_name $physical
  }
  set library_cell [$cell liberty_cell]
  set dot [string first . $name]
  if {$dot > 0} {
    set unit [string range $name 0 $dot-1]
  } elseif {[string index $name 0] eq "_"} {
    set unit "(synthesis)"
  } else {
    set unit "(flow cells)"
  }
  set flavour -
  if {[$master isBlock]} {
    if {$library_cell eq "NULL"} {
      fail "$name: no library cell $master_name"
    }
    set class macro
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    fail "$name: unknown flavour of $master_name"
  } elseif {[dict get $physical_masters $master_name]} {
    set class physical
  } elseif {$library_cell eq "NULL"} {
    fail "$name: no library cell $master_name at $corner"
  } elseif {[string match ICG* $master_name]} {
    # An integrated clock gate lies in the SEQ libraries, but OpenSTA's sequential group
    # leaves it out, and it stands in the tree in place of a leaf buffer.
    set class clock
  } elseif {[string match *_SEQ_* [get_property $library_cell full_name]]} {
    set class register
  } elseif {[dict exists $clock_cells $name]} {
    set class clock
  } else {
    set class combinational
  }

  set keys [list [list class $class $flavour]]
  if {$class ni {macro physical}} {
    lappend keys [list unit $unit -]
  }
  foreach key $keys {
    lassign [row $sums $key] count sum
    dict set sums $key [list [incr count] [expr {$sum + $leakage}]]
  }
  puts $classes "[string map {\\ {}} $name]\t$master_name\t$class\t$flavour\t$unit"
}
close $classes

# Registers are the cells of the SEQ libraries other than the clock gates. With no clocks
# loaded, OpenSTA's own sequential group holds every cell with sequentials, so the two
# totals must agree.
proc row_sum {sums pattern} {
  set result 0.0
  foreach key [dict keys $sums $pattern] {
    set result [expr {$result + [lindex [dict get $sums $key] 1]}]
  }
  return $result
}
proc check_sum {what ours design} {
  if {abs($ours - $design) > 1e-3 * abs($design)} {
    fail "$what: sum over instances [format %.6g $ours] W, design [format %.6g $design] W"
  }
}
set design [sta::design_power $scene]
check_sum "leakage" $total [lindex $design 2]
check_sum "register leakage" [row_sum $sums {class register *}] [lindex $design 6]
check_sum "macro leakage" [row_sum $sums {class macro *}] [lindex $design 18]

# report and table
set report [open $out w]
set table [open $out.tsv w]
puts $report "leakage of $::env(LEAKAGE_INPUT) at $corner"
puts $report "clock network: clock gates, and cells outside the SEQ libraries with a pin on a net of signal type CLOCK"
puts $report "pin states: OpenSTA defaults, no constraints or activity read"
puts $report ""
puts $report [format "%-16s %-8s %8s %12s" class flavour cells leakage_mw]
puts $table "table\tname\tflavour\tcells\tleakage_mw"
proc put_row {report table class flavour count watts} {
  puts $report [format "%-16s %-8s %8d %12.4f" $class $flavour $count [expr {$watts * 1e3}]]
  puts $table "class\t$class\t$flavour\t$count\t[format %.6f [expr {$watts * 1e3}]]"
}
set standard 0.0
set standard_count 0
foreach class {register clock combinational physical} {
  foreach flavour {R L SL} {
    lassign [row $sums [list class $class $flavour]] count sum
    put_row $report $table $class $flavour $count $sum
    set standard [expr {$standard + $sum}]
    incr standard_count $count
  }
}
put_row $report $table "standard cells" - $standard_count $standard
lassign [row $sums {class macro -}] count sum
put_row $report $table macro - $count $sum
put_row $report $table total - [expr {$standard_count + $count}] $total
puts $report ""
puts $report "units: the top-level name before the first dot, (synthesis) for cells that synthesis"
puts $report "named without one, (flow cells) for the rest, physical cells and macros left out"
puts $report [format "%-26s %8s %12s" unit cells leakage_mw]
foreach key [lsort -index 1 [dict keys $sums {unit *}]] {
  lassign [dict get $sums $key] count sum
  set unit [lindex $key 1]
  puts $report [format "%-26s %8d %12.4f" $unit $count [expr {$sum * 1e3}]]
  puts $table "unit\t$unit\t-\t$count\t[format %.6f [expr {$sum * 1e3}]]"
}
close $report
close $table
file rename -force $out.classes.tsv.part $out.classes.tsv
puts "leakage: [format %.4f [expr {$standard * 1e3}]] mW in standard cells at $corner, report in $out"
