set role $::env(VIEWS_ROLE)
set out $::env(VIEWS_CHECK_DIR)

# design
if {$role eq "database"} {
  read_db $::env(VIEWS_DIR)/link_tx.odb
} else {
  # The netlists are linked against the LEF masters alone. The SRAM Liberty has no
  # supply pins, so with it loaded the reader drops the SRAMs' VDD and VSS (STA-0201).
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
  sta::redirect_string_begin
  set failed [catch {
    read_verilog $::env(VIEWS_DIR)/[dict get {pg link_tx_pg.v signal link_tx.v} $role]
    link_design link_tx
  } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed || [regexp {\[(WARNING|ERROR) (STA|ORD|ODB)-[0-9]+\]} [regsub -all {\[WARNING ORD-2011\][^\n]*} $log ""]]} {
    puts "\[ERROR\] the $role netlist did not read cleanly $message"
    exit 1
  }
}
set block [ord::get_db_block]

# connections and supplies
set lines {}
set supply_pins 0
set supply_faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      incr supply_pins
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$role ne "signal"} {
        lappend lines "supply $name [$mterm getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
      }
      if {$role eq "pg" && ($net eq "NULL" || [$net getName] ne $want)} {
        incr supply_faults
        if {$supply_faults <= 20} {
          puts "supply pin $name/[$mterm getName] not on $want"
        }
      }
      continue
    }
    incr signal_pins
    if {$net ne "NULL"} {
      lappend lines "pin $name [$mterm getName] [$net getName]"
    }
  }
  lappend lines "[expr {$signal_pins ? "cell" : "physical"}] $name [[$inst getMaster] getName]"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ($role eq "pg" && $name in {VDD VSS})} {
    lappend lines "supply $name [$bterm getIoType] [[$bterm getNet] getName]"
  } else {
    lappend lines "port $name [$bterm getIoType] [[$bterm getNet] getName]"
  }
}

set file [open $out/pg_$role.txt w]
puts $file [join [lsort $lines] \n]
close $file
puts "$role: [llength [$block getInsts]] instances, $supply_pins supply pins, $supply_faults not on their supply"
if {$supply_faults > 0} {
  exit 1
}
