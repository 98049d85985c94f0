source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# netlists
# The netlist for timing leaves out the cells without signal pins (fill, decap, tap),
# as the final stage's does. The netlist with supply pins keeps every instance.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
write_verilog $views/link_tx.v -remove_cells [lsort -unique $physical]
write_verilog -include_pwr_gnd $views/link_tx_pg.v

# parasitics
# The extraction rules hold no via resistance and the ASAP7 LEF gives none, so each cut
# layer takes the platform's value from setRC.tcl (kilohms there, ohms here).
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  puts "\[ERROR\] no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  exit 1
}

# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/link_tx.spef
write_spef $spef
foreach corner {SS TT FF} {
  file copy -force $spef $views/link_tx_$corner.spef
}
