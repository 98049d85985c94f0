source [file join [file dirname [info script]] load.tcl]

# Threshold swaps in place on the routed database: a setup round to lower thresholds,
# then a leakage round to higher ones. The three flavours of a cell share outline and
# pin shapes, so no cell moves and every wire stays. Each mode is timed at each corner
# in a session of its own (power_worker.tcl), as sign-off times them, and every swap is
# judged in all six.
set start [clock seconds]
set work $::env(POWER_DIR)
file delete -force $work
file mkdir $work/logs $work/endpoints $work/passes
set setup_target 5
set sessions {full_slow half_slow shift_slow full_fast half_fast shift_fast}
set slow_sessions {full_slow half_slow shift_slow}

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

proc fail {message} {
  puts "\[ERROR\] $message"
  foreach session $::sessions {
    catch {close $::channel($session)}
  }
  exit 1
}

# parasitics, from one extraction in a session of its own
set ::env(EXTRACT_INPUT) $::env(FLOW_INPUT)
set ::env(EXTRACT_SPEF) $work/parasitics.spef
if {[catch {exec openroad -exit -no_init -no_splash [file join [file dirname [info script]] extract.tcl] >$work/logs/extract.log 2>@1} message]} {
  fail "the extraction failed: $message"
}
set ::env(POWER_SPEF) $work/parasitics.spef

# sessions
proc reader {session} {
  set channel $::channel($session)
  while {[gets $channel line] >= 0} {
    puts $::log($session) $line
    if {[string match @@done* $line]} {
      set ::reply($session) done
    } elseif {[string match @@error* $line]} {
      set ::reply($session) $line
    }
  }
  if {[eof $channel]} {
    fileevent $channel readable {}
    set ::reply($session) "ended"
  }
}

foreach session $sessions {
  lassign [split $session _] ::env(FLOW_MODE) ::env(FLOW_CORNER)
  set log($session) [open $work/logs/$session.log w]
  fconfigure $log($session) -buffering line
  set channel($session) [open "|openroad -exit -no_init -no_splash -threads $::env(POWER_SESSION_CORES) [file join [file dirname [info script]] power_worker.tcl] 2>@1" r+]
  fconfigure $channel($session) -blocking 0 -buffering line
  fileevent $channel($session) readable [list reader $session]
}

# one command to some sessions, answered by all before it returns
proc command {sessions line} {
  foreach session $sessions {
    set ::reply($session) pending
    puts $::channel($session) $line
    flush $::channel($session)
  }
  foreach session $sessions {
    while {$::reply($session) eq "pending"} {
      vwait ::reply($session)
    }
    if {$::reply($session) ne "done"} {
      fail "$session: $line: $::reply($session) (see logs/$session.log)"
    }
  }
}

command $sessions "puts loaded"
puts "sessions loaded, [elapsed]"

# cells that keep their flavour: every cell with a pin on a clock net in any mode but the
# flip-flops, the drivers of the clock cells' other inputs, the cells on scan_mode, and
# the flip-flops on the leaf nets of the port budgets' reference pins. The other
# flip-flops take part in the leakage round only.
command $sessions {write_clock_cells $::env(POWER_DIR)/clock_cells_$::session.txt}
command $sessions {write_clock_side_drivers $::env(POWER_DIR)/clock_side_$::session.txt}
command $sessions {write_reference_cells $::env(POWER_DIR)/reference_$::session.txt}
command full_slow {write_scan_mode_cells $::env(POWER_DIR)/scan_mode_cells.txt}
command full_slow {write_cells $::env(POWER_DIR)/cells.txt}

proc read_lines {file} {
  set in [open $file]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return $lines
}

set kept {}
set registers {}
foreach session $sessions {
  foreach line [read_lines $work/clock_cells_$session.txt] {
    lassign [split $line " "] name kind
    if {$kind eq "register"} {
      dict set registers $name 1
    } else {
      dict set kept $name clock
    }
  }
  foreach name [read_lines $work/clock_side_$session.txt] {
    if {![dict exists $kept $name]} {
      dict set kept $name clock_select
    }
  }
}
foreach name [read_lines $work/scan_mode_cells.txt] {
  if {![dict exists $kept $name]} {
    dict set kept $name scan_mode
  }
}
set references 0
foreach session $sessions {
  foreach name [read_lines $work/reference_$session.txt] {
    if {$name ne "" && ![dict exists $kept $name]} {
      dict set kept $name port_reference
      incr references
    }
  }
}
if {!$references} {
  fail "no cells on the leaf nets of the port budgets' reference pins"
}
foreach name [dict keys $kept] {
  dict unset registers $name
}

# the other flavours of a master with the same outline and pin shapes
read_db $::env(FLOW_INPUT)
set flavours {R L SL}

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

proc flavour_of {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    return ""
  }
  return [list $stem $flavour]
}

# master one step slower (+1) or faster (-1), or ""
proc step_master {master_name direction} {
  set key $master_name,$direction
  if {[info exists ::step_cache($key)]} {
    return $::step_cache($key)
  }
  set result ""
  set parts [flavour_of $master_name]
  if {$parts ne ""} {
    lassign $parts stem flavour
    set index [expr {[lsearch $::flavours $flavour] - $direction}]
    if {$index >= 0 && $index < [llength $::flavours]} {
      set master [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
      if {$master ne "NULL" && [shape $master] eq [shape [[ord::get_db] findMaster $master_name]]} {
        set result [$master getName]
      }
    }
  }
  set ::step_cache($key) $result
  return $result
}

set current {}
set original {}
set eligible {}
set kept_count {}
foreach line [read_lines $work/cells.txt] {
  lassign [split $line " "] name master_name
  dict set current $name $master_name
  dict set original $name $master_name
  if {[dict exists $kept $name]} {
    dict incr kept_count [dict get $kept $name]
    continue
  }
  if {[flavour_of $master_name] eq ""} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
    continue
  }
  dict set eligible $name 1
}
set register_count [llength [lmap name [dict keys $registers] {expr {[dict exists $eligible $name] ? 1 : [continue]}}]]
puts "cells kept: $kept_count; eligible: [dict size $eligible], $register_count of them flip-flops"
if {[dict get $kept_count clock] == 0 || [dict size $eligible] == 0 || $register_count == 0} {
  fail "no clock cells, no eligible cells or no eligible flip-flops found"
}

# baseline
command $sessions save_clock_arrivals
command $sessions {write_endpoint_slacks $::env(POWER_DIR)/endpoints/release_$::session.txt}
command {full_fast half_fast shift_fast} set_hold_floor

# swaps applied to every session; a file of "instance master" lines
set batch_number 0
proc apply {swaps} {
  if {![dict size $swaps]} {
    return
  }
  set file $::work/passes/swaps_[incr ::batch_number].txt
  set out [open $file w]
  dict for {name master_name} $swaps {
    puts $out "$name $master_name"
    dict set ::current $name $master_name
  }
  close $out
  command $::sessions "apply_swaps $file"
}

# Violations in any session, each with the cells that can change it. Swaps of the batch
# that touch a violation are taken back, half of them at a time on each violation, the
# steps to RVT first, until no session reports one. A violation that none of the batch
# touches takes back half of the batch's swaps still in place, in name order, on each
# check while it stays, so that its cause is halved in as many checks as it is not found,
# and the whole batch at worst. Such a swap may be tried again at a later margin. On the release 1.6 build a setup endpoint fell 0.015 ps
# under its floor with no swap of the batch on its path or loads at the last two margins,
# and each whole batch (1,643 and 1,284 swaps) was taken back.
set check_number 0
proc settle {batch label} {
  set taken_back 0
  for {set round 1} {$round <= 80} {incr round} {
    set check [incr ::check_number]
    command $::sessions "write_violations $::work/passes/violations_${check}_\$::session.txt"
    set violations {}
    foreach session $::sessions {
      foreach line [read_lines $::work/passes/violations_${check}_$session.txt] {
        if {$line ne ""} {
          lappend violations [list $session {*}[split $line " "]]
        }
      }
    }
    if {![llength $violations]} {
      return $taken_back
    }
    set revert {}
    set halved {}
    foreach violation $violations {
      lassign $violation session kind pin figure floor path loads
      set touched {}
      foreach name [lsort -unique [concat [split $path ,] [split $loads ,]]] {
        if {[dict exists $batch $name] && [dict get $::current $name] eq [dict get $batch $name]} {
          lappend touched $name
        }
      }
      if {![llength $touched]} {
        set in_place [lsort [dict keys [dict filter $batch script {name master_name} {expr {[dict get $::current $name] eq $master_name}}]]]
        puts "$label: $session $kind $pin ($figure, floor $floor) touches no swap of the batch; half of its [llength $in_place] swaps in place taken back"
        set halved [lrange $in_place 0 [expr {([llength $in_place] - 1) / 2}]]
        lappend revert {*}$halved
        break
      }
      set touched [lsort -command rvt_first $touched]
      lappend revert {*}[lrange $touched 0 [expr {([llength $touched] - 1) / 2}]]
    }
    set swaps {}
    foreach name [lsort -unique $revert] {
      dict set swaps $name [dict get $::before $name]
    }
    puts "$label, check $round: [llength $violations] violations, [dict size $swaps] swaps taken back"
    incr taken_back [dict size $swaps]
    # a swap taken back only by halving is not counted against it in later passes
    foreach name [dict keys $swaps] {
      if {$name ni $halved} {
        dict incr ::taken $name
      }
    }
    apply $swaps
  }
  fail "$label: violations left after 80 checks"
}

proc rvt_first {a b} {
  set rank_a [string match *_R [dict get $::batch_target $a]]
  set rank_b [string match *_R [dict get $::batch_target $b]]
  if {$rank_a != $rank_b} {
    return [expr {$rank_b - $rank_a}]
  }
  return [string compare $a $b]
}

proc times_taken {name} {
  return [expr {[dict exists $::taken $name] ? [dict get $::taken $name] : 0}]
}

# setup round: swaps to a faster flavour on the paths under the target
set setup_swaps {}
set taken {}
for {set pass 1} {$pass <= 6} {incr pass} {
  command $slow_sessions "write_setup_paths $work/passes/setup_${pass}_\$::session.txt $setup_target"
  set batch {}
  set short 0
  foreach session $slow_sessions {
    foreach line [read_lines $work/passes/setup_${pass}_$session.txt] {
      if {$line eq ""} {
        continue
      }
      incr short
      lassign [split $line " "] pin slack path
      foreach name [split $path ,] {
        if {[dict exists $eligible $name] && ![dict exists $registers $name] && ![dict exists $batch $name] && ![dict exists $::taken $name]} {
          set faster [step_master [dict get $current $name] -1]
          if {$faster ne ""} {
            dict set batch $name $faster
          }
        }
      }
    }
  }
  puts "setup pass $pass: $short endpoints under $setup_target ps, [dict size $batch] swaps"
  if {![dict size $batch]} {
    break
  }
  set ::before $current
  set ::batch_target $batch
  apply $batch
  settle $batch "setup pass $pass"
  dict for {name master_name} $batch {
    if {[dict get $current $name] eq $master_name} {
      dict set setup_swaps $name $master_name
    }
  }
}
puts "setup round: [dict size $setup_swaps] cells swapped, [elapsed]"
dict for {name master_name} $setup_swaps {
  puts "  $name [dict get $original $name] -> $master_name"
}
command $slow_sessions "write_setup_paths $work/setup_short_\$::session.txt $setup_target"
foreach session $slow_sessions {
  foreach line [read_lines $work/setup_short_$session.txt] {
    if {$line ne ""} {
      lassign [split $line " "] pin slack path
      puts "  short of $setup_target ps in $session: $pin $slack ps through $path"
    }
  }
}
command $sessions {write_endpoint_slacks $::env(POWER_DIR)/endpoints/setup_$::session.txt}

# leakage round: swaps to a slower flavour where every mode's slack allows it
command $slow_sessions "set_setup_floors $setup_target"
set margins {160 80 40 20 10 5}
foreach margin $margins {
  set candidates {}
  dict for {name _} $eligible {
    if {[step_master [dict get $current $name] 1] ne "" && [times_taken $name] < 2} {
      lappend candidates $name
    }
  }
  set list_file $work/passes/candidates_$margin.txt
  set out [open $list_file w]
  puts $out [join $candidates \n]
  close $out
  command $slow_sessions "write_cell_slacks $list_file $work/passes/cell_slacks_${margin}_\$::session.txt"
  set worst {}
  foreach session $slow_sessions {
    foreach line [read_lines $work/passes/cell_slacks_${margin}_$session.txt] {
      lassign [split $line " "] name slack
      if {$slack eq "INF"} {
        continue
      }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  set batch {}
  foreach name $candidates {
    if {![dict exists $worst $name] || [dict get $worst $name] - $setup_target >= $margin} {
      dict set batch $name [step_master [dict get $current $name] 1]
    }
  }
  set ::before $current
  set ::batch_target $batch
  apply $batch
  set taken_back [settle $batch "margin $margin"]
  puts "leakage pass at margin $margin ps: [dict size $batch] swaps, $taken_back taken back, [elapsed]"
}

# results
command $sessions {write_endpoint_slacks $::env(POWER_DIR)/endpoints/recovered_$::session.txt}
command $sessions report_clock_moves
set changes {}
set steps {}
dict for {name master_name} $current {
  set from [dict get $original $name]
  if {$from ne $master_name} {
    dict set changes $name $master_name
    if {[string first . $name] > 0} {
      set unit [lindex [split $name .] 0]
    } elseif {[regexp {^_[0-9]+_$} $name]} {
      set unit (synthesis)
    } else {
      set unit (flow)
    }
    dict incr steps [list [lindex [flavour_of $from] 1]->[lindex [flavour_of $master_name] 1] $unit]
  }
}
set out [open $work/swaps.txt w]
dict for {name master_name} $changes {
  puts $out "$name [dict get $original $name] $master_name"
}
close $out
puts "swaps by flavour step and unit:"
foreach key [lsort [dict keys $steps]] {
  lassign $key step unit
  puts [format "  %-8s %-24s %6d" $step $unit [dict get $steps $key]]
}
puts "cells swapped: [dict size $changes], [elapsed]"

foreach session $sessions {
  fconfigure $channel($session) -blocking 1
  if {[catch {close $channel($session)} message]} {
    fail "$session did not end cleanly: $message"
  }
}

# the database, with the same cells, places and wires
dict for {name master_name} $changes {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
}
write_db $::env(FLOW_OUTPUT)
puts "written [file tail $::env(FLOW_OUTPUT)], [elapsed]"
