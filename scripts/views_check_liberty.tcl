source [file join [file dirname [info script]] .. flow views_load.tcl]

# One mode and corner of the timing models against flat timing of the written netlist
# with that corner's SPEF. Both sessions take the mode's written SDC with one boundary,
# which is an ideal clock edge with only the driving cell's slew at each clock port, the
# driving cells of the data inputs, a zero input or output delay against the port's
# clock on each sampled port, the 4 fF load on the outputs, and no derate, since the
# model carries none. The flat session (VIEWS_ROLE flat) writes its figures, and the model
# session times the model in a bench netlist and compares.
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set role $::env(VIEWS_ROLE)
set views $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $check_dir

# A model differs from flat timing at its boundary. Its setup and hold values are
# scalars, taken with each input's slew and no driver, while the bench's driving cell
# sees the model's lumped pin capacitance and the flat one the port's wire. Its
# clock-to-output is the driving cell's table over lumped load, interpolated at the
# bench load, while the flat load sits behind the port wire's resistance, which the
# model leaves out. The tolerance is about a tenth of the smallest setup uncertainty
# (28 ps). An output with a long port wire can exceed it.
set tolerance 3.0

# sampled ports and their clocks
# The first CK_TX chain follows the CK_FAB chains, whose count the interface constraints set.
set tx_clock [dict get {full CK_TXF half CK_TXH shift CK_SCAN} $mode]
set interfaces [open constraints/interfaces.sdc]
if {![regexp {set fabric_chains (\d+)} [read $interfaces] -> fabric_chains]} {
  error "constraints/interfaces.sdc sets no fabric_chains"
}
close $interfaces
set tx_scan_in "scan_in\[$fabric_chains\]"
if {$mode eq "shift"} {
  set samples {
    {input {scan_in[0]} CK_SCAN} {input {scan_in[17]} CK_SCAN} {input {fab_in_data[0]} CK_SCAN}
    {input {st_data[63]} CK_SCAN}
    {output {scan_out[0]} CK_SCAN} {output {scan_out[17]} CK_SCAN} {output {tx_data[0]} CK_SCAN}
    {output {cfg_rsp_data[0]} CK_SCAN}
  }
} else {
  set samples [list \
    {input {fab_in_data[0]} CK_FAB} {input {fab_in_data[511]} CK_FAB} {input fab_in_valid CK_FAB} \
    {input {fab_in_vc[3]} CK_FAB} {input fab_in_cfg CK_FAB} {input {st_data[0]} CK_FAB} \
    {input st_valid CK_FAB} {input {scan_in[0]} CK_FAB} \
    [list input $tx_scan_in $tx_clock] [list input {scan_in[17]} $tx_clock] \
    [list output {tx_data[0]} $tx_clock] [list output {tx_data[511]} $tx_clock] \
    [list output tx_valid $tx_clock] [list output {scan_out[17]} $tx_clock] \
    {output {fab_in_ready[0]} CK_FAB} {output fab_in_cfg_ready CK_FAB} {output cfg_rsp_valid CK_FAB} \
    {output {cfg_rsp_data[0]} CK_FAB} {output {scan_out[0]} CK_FAB}]
}
set load 4.0

# The written SDC with its continued lines joined, and the clock ports it names.
proc sdc_commands {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}
set commands [sdc_commands $views/link_tx_$mode.sdc]
set clock_ports {}
foreach command $commands {
  if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $command -> port]} {
    lappend clock_ports $port
  }
}
proc is_clock_port_drive {command} {
  global clock_ports
  return [expr {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]} $command -> port]
    && $port in $clock_ports}]
}

# A bench constraint file: the commands kept, the slews of the clock ports' driving
# cells as the model was made with them, then the sampled ports.
proc write_bench_sdc {path kept} {
  global samples load clock_ports mode corner
  set file [open $path w]
  puts $file [join $kept \n]
  set slews [open $::env(OBJECTS_DIR)/input_slews_${mode}_$corner.sdc]
  foreach line [split [read $slews] \n] {
    if {[regexp {get_ports \{([^\}]+)\}} $line -> port] && $port in $clock_ports} {
      puts $file $line
    }
  }
  close $slews
  foreach sample $samples {
    lassign $sample kind port clock
    if {$kind eq "input"} {
      puts $file "set_input_delay 0 -clock \[get_clocks $clock\] \[get_ports {$port}\]"
    } else {
      puts $file "set_output_delay 0 -clock \[get_clocks $clock\] \[get_ports {$port}\]"
      puts $file "set_load $load \[get_ports {$port}\]"
    }
  }
  close $file
}

# setup and hold slack of each sampled input, latest and earliest arrival at each
# output, each for a rising and a falling edge at the port
proc measure {} {
  global samples
  set figures {}
  foreach sample $samples {
    lassign $sample kind port clock
    foreach {quantity side} [expr {$kind eq "input" ? {setup max hold min} : {latest max earliest min}}] {
      foreach edge {rise fall} {
        if {$kind eq "input"} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        } else {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
        }
        set key [list $port ${quantity}_$edge]
        if {[llength $ends] == 0} {
          dict set figures $key none
          continue
        }
        set end [lindex $ends 0]
        set value [expr {$kind eq "input" ? [$end slack] : [$end data_arrival_time]}]
        dict set figures $key [format %.2f [sta::time_sta_ui $value]]
      }
    }
  }
  return $figures
}

set flat_file [file join $check_dir flat_${mode}_$corner.txt]
if {$role eq "flat"} {
  read_view_netlist $corner
  set kept {}
  foreach command $commands {
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_timing_derate) } $command] || [is_clock_port_drive $command]} {
      continue
    }
    lappend kept $command
  }
  set sdc [file join $check_dir flat_${mode}_$corner.sdc]
  write_bench_sdc $sdc $kept
  read_cleanly [list read_sdc $sdc]
  set file [open $flat_file w]
  dict for {key value} [measure] {
    puts $file "$key $value"
  }
  close $file
  exit 0
}

# model in a bench netlist of the same ports
if {![file exists $flat_file]} {
  puts "\[ERROR\] no flat figures in $flat_file"
  exit 1
}
set file [open $views/link_tx.v]
set text [read $file]
close $file
if {![regexp {module link_tx\s*\(([^;]*)\);(.*)} $text -> port_list body]} {
  puts "\[ERROR\] no module header in $views/link_tx.v"
  exit 1
}
set ports [lmap port [split $port_list ,] {string trim $port}]
set bench [file join $check_dir bench_${mode}_$corner.v]
set file [open $bench w]
puts $file "module link_tx_bench ([join $ports {, }]);"
foreach line [split $body \n] {
  if {[regexp {^\s*(input|output|inout)\M} $line]} {
    puts $file $line
  } elseif {[string trim $line] ne ""} {
    break
  }
}
puts $file " link_tx u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file

foreach file [view_libraries $corner] {
  read_liberty $file
}
read_cleanly [list read_liberty $views/link_tx_${mode}_$corner.lib]
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $views/link_tx.lef] {
  read_lef $file
}
read_cleanly [list read_verilog $bench]
read_cleanly [list link_design link_tx_bench]

# Only commands on clocks and ports reach the bench. The rest name the block's inside,
# and the bench is a design of its own.
set kept {}
foreach command $commands {
  if {[regexp {^(current_design|set_input_delay|set_output_delay|set_load|set_timing_derate|set_disable_timing|set_data_check) } $command]
      || [regexp {get_pins|get_cells|get_nets|get_lib_cells} $command] || [is_clock_port_drive $command]} {
    continue
  }
  lappend kept $command
}
set sdc [file join $check_dir bench_${mode}_$corner.sdc]
write_bench_sdc $sdc $kept
read_cleanly [list read_sdc $sdc]
set model [measure]

set file [open $flat_file]
set flat {}
foreach line [split [string trim [read $file]] \n] {
  dict set flat [lrange $line 0 1] [lindex $line 2]
}
close $file

# The model has one clock-to-output arc for each output, from the latest arrival, so the
# earliest flat arrival is listed beside it and not held to the tolerance.
set report [open [file join $check_dir liberty_${mode}_$corner.txt] w]
set failed 0
set earliest {}
puts $report [format "%-6s %-4s %-18s %-13s %9s %9s %7s" mode corner port figure flat model diff]
dict for {key value} $model {
  lassign $key port quantity
  set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
  if {$value eq "none" || $reference eq "none"} {
    set verdict "no figure"
    set difference -
    incr failed
  } else {
    set difference [format %+.2f [expr {$value - $reference}]]
    if {[string match earliest_* $quantity]} {
      set verdict "earliest, not in the model"
      if {$earliest eq "" || $difference > [lindex $earliest 0]} {
        set earliest [list $difference $port]
      }
    } elseif {abs($difference) <= $tolerance} {
      set verdict ""
    } else {
      set verdict "over $tolerance ps"
      incr failed
    }
  }
  puts $report [format "%-6s %-4s %-18s %-13s %9s %9s %7s %s" $mode $corner $port $quantity $reference $value $difference $verdict]
}
if {$earliest ne ""} {
  puts $report "note $mode $corner: the earliest flat arrival at an output is up to [lindex $earliest 0] ps before the model's clock-to-output ([lindex $earliest 1])"
}
puts $report "[expr {$failed ? "FAIL" : "PASS"}] $mode $corner: [dict size $model] figures, $failed outside $tolerance ps or missing"
close $report

set file [open [file join $check_dir liberty_${mode}_$corner.txt]]
puts -nonewline [read $file]
close $file
exit [expr {$failed ? 1 : 0}]
