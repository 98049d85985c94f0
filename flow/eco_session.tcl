# Session of an ECO round on the routed database, in one mode at one corner, as sign-off
# times them. With several corners loaded, a clock behind the tx clock mux takes the slow
# latency at the fast corner too, and a round then repairs hold misses that sign-off does
# not see. The caller sets round.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
read_ungated_libraries [list $corner]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The delay cells carry xp in their names and fall under the platform's list.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]

# The names that the final database takes, so that every net reads its parasitics.
source [file join [file dirname [info script]] names.tcl]
puts "names rewritten: [rewrite_names]"

# parasitics from an extraction in a session of its own (extract.tcl)
set spef [file join $::env(RESULTS_DIR) $round.spef]
set ::env(EXTRACT_INPUT) $::env(FLOW_INPUT)
set ::env(EXTRACT_SPEF) $spef
if {[catch {exec openroad -exit -no_init -no_splash [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr} message]} {
  puts "\[ERROR\] the extraction failed: $message"
  exit 1
}
read_spef -corner $corner $spef

# The port budgets take their reference register from the clock arrivals (the register
# nearest the mean), so the constraints are read once the wires' parasitics are in, as
# sign-off reads them.
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Checked before any change, so that a round stops before its route and not after. In
# SHIFT the CK_FAB registers keep CK_FAB beside CK_SCAN through the fabric clock's root
# mux (1,548 clock pins on the second pass), which sign-off's own check accepts; only
# there is the check for several clocks left out.
proc check_mode_constraints {} {
  set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
  if {$::mode ne "shift"} {
    lappend checks -multiple_clock
  }
  sta::redirect_string_begin
  check_setup {*}$checks
  set log [sta::redirect_string_end]
  if {$log ne ""} {
    puts $log
    puts "\[ERROR\] the constraints leave endpoints or registers unconstrained"
    exit 1
  }
}
check_mode_constraints

proc report_slack {label} {
  puts "$label ($::mode, $::corner):"
  if {$::corner eq "slow"} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  } else {
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }
}
