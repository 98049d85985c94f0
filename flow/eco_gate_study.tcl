source [file join [file dirname [info script]] load.tcl]

# Stall gate study on a routed database, one mode at one corner, held in memory and never
# written back. It lists each CK_TX stall gate with the earliest and latest clock latency
# of the registers behind it, then swaps the gates named in GATE_STUDY_GATES to their
# SLVT twins and reports the latest sink and the worst slacks before and after. Latency
# is taken midway between the early and late arrivals, as the clock table takes it.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
if {$mode ni {full half shift}} {
  puts "\[ERROR\] no mode $mode"
  exit 1
}
read_ungated_libraries [list $corner]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
read_constraints [file join $sdc_dir $mode.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(REPORTS_DIR) gate_study_${mode}_$corner.spef]
write_spef $spef
read_spef $spef

set report_file [file join $::env(REPORTS_DIR) gate_study_${mode}_$corner.txt]
set report [open $report_file w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "gate study of $::env(FLOW_INPUT), $mode at $corner"

# the PHY clock of the mode: CK_TXF in FULL, CK_TXH in HALF, CK_SCAN in SHIFT
set clock [dict get {full CK_TXF half CK_TXH shift CK_SCAN} $mode]

proc clock_path {vertex min_max} {
  set worst NULL
  set iterator [$vertex path_iterator rise $min_max]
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

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [clock_path $vertex max]
  set early [clock_path $vertex min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
}

# the first cell above a clock pin that is not a buffer
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc sinks {} {
  # the path iterators read arrivals that only a timing query brings up to date
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set result {}
  foreach pin [all_registers -clock [get_clocks $::clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match u_tx_clock_mux.* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      continue
    }
    lappend result [list [get_full_name $pin] [gate_of [$inst findITerm [get_property $pin lib_pin_name]]] $value]
  }
  return $result
}

proc summary {label} {
  set latest ""
  set latest_pin ""
  foreach sink [sinks] {
    lassign $sink pin gate value
    if {$latest eq "" || $value > $latest} {
      set latest $value
      set latest_pin $pin
    }
  }
  set negative 0
  foreach path_end [find_timing_paths -path_delay max -to [get_clocks $::clock] -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr negative
  }
  set hold_negative 0
  foreach path_end [find_timing_paths -path_delay min -to [get_clocks $::clock] -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr hold_negative
  }
  say [format "%s: latest %s sink %.1f ps at %s; worst setup %.2f ps, worst hold %.2f ps; %s endpoints under 0: %d setup, %d hold" \
    $label $::clock $latest $latest_pin [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $::clock $negative $hold_negative]
}

# each gate with its sinks
set by_gate {}
foreach sink [sinks] {
  lassign $sink pin gate value
  dict lappend by_gate $gate $value
}
say [format "%-28s %-20s %6s %9s %9s" gate master sinks earliest latest]
dict for {gate values} $by_gate {
  set inst [$block findInst $gate]
  set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
  say [format "%-28s %-20s %6d %9.1f %9.1f" $gate $master [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

summary "as built"
set swapped 0
foreach name $::env(GATE_STUDY_GATES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    puts "\[ERROR\] no clock gate $name"
    exit 1
  }
  regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL twin
  if {$twin ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
summary "with $swapped of the [llength $::env(GATE_STUDY_GATES)] named gates swapped to SLVT"
close $report
