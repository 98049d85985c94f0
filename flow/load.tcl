source $::env(PLATFORM_TCL)
suppress_message STA 1111
suppress_message STA 1140

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# The clock gates' CLK to GCLK arcs carry a condition on ENA and SE, under which OpenSTA
# passes no rising edge once SE is held at 1 by case analysis, as in SHIFT: the registers
# behind the gates would go untimed, and the port budgets' mean arrival would leave them
# out. The stages from the global route on read a run-time copy of each sequential
# library without that condition, as sign-off does.
proc ungated_library {file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set dir [file join $::env(OBJECTS_DIR) lib_ungated]
  file mkdir $dir
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    puts "\[ERROR\] $file: no conditional clock gate arc found"
    exit 1
  }
  set copy [file join $dir [file tail $file]]
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_ungated_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner [ungated_library $file]
    }
  }
}

# Any warning while reading means a name that matches nothing or a command
# that did not take, so the stage stops there.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed || [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]} {
    puts "\[ERROR\] $sdc does not read cleanly $message"
    exit 1
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  if {$log ne ""} {
    puts $log
    puts "\[ERROR\] the constraints leave endpoints or registers unconstrained"
    exit 1
  }
}

proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr floating
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts $message
      incr floating
    }
  }
  if {$floating} {
    puts "\[ERROR\] unconnected supply"
    exit 1
  }
}
