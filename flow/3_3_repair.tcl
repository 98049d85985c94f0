source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
read_constraints constraints/full.sdc
check_constraints

# a buffer at every port pin, before any parasitics are estimated
buffer_ports_at_pins

# cleared north port registers beside their ports
# A register with an asynchronous clear that drives a north output through buffers or
# inverters alone, and sits more than 40 um from that port's buffer, moves with those cells
# to the buffer's site, and the legalizer below spreads them. The clear net, shared with
# registers at the south edge, had pulled tx_valid 105 um from its port, where it missed the
# port budget by 16 ps. The tx_data registers have no clear and stay by their sources.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match tx_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set register ""
  while {$register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    lappend chain $inst
    set net [[lindex $inputs 0] getNet]
  }
  if {$register eq "" || [llength $chain] == 0 || [$register findITerm RESETN] eq "NULL"} {
    continue
  }
  lassign [[lindex $chain 0] getLocation] port_x port_y
  lassign [$register getLocation] x y
  set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($micron)}]
  if {$distance > 40} {
    foreach inst [concat [lrange $chain 1 end] [list $register]] {
      $inst setLocation $port_x $port_y
    }
    puts [format "port register %s moved %.1f um to port %s" [$register getName] $distance [$bterm getName]]
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# slew, capacitance and fanout at both corners, then setup at the slow corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

check_placement -verbose

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT)
