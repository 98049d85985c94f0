source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(FLOW_INPUT)
read_constraints constraints/full.sdc
set block [ord::get_db_block]

# scan flip-flops by clock domain
set domains {CK_FAB CK_TXF}
set total 0
foreach clock $domains {
  dict set members $clock {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend members $clock $inst
      dict set domain_of [$inst getName] $clock
    }
  }
  incr total [llength [dict get $members $clock]]
}
set scan_flops [llength [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$total != $scan_flops} {
  puts "\[ERROR\] $scan_flops scan flip-flops, of which $total are clocked by one of $domains"
  exit 1
}

# The constraints give the number of CK_FAB chains, since they time each chain's ports
# on its own clock.
set chains [llength [lmap term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set term
}]]
dict set chain_count CK_FAB $::fabric_chains
dict set chain_count CK_TXF [expr {$chains - $::fabric_chains}]

# Order one domain's flip-flops into chains: equal horizontal bands, each walked in an
# even number of rows that alternate direction, so a chain starts and ends on the east
# side near its scan ports.
proc order_chains {insts count} {
  set located [lsort -integer -index 2 [lmap inst $insts {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  set size [expr {double([llength $located]) / $count}]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $located [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set low [lindex $band 0 2]
    set high [expr {[lindex $band end 2] + 1}]
    set rows [expr {max(2, 2 * round(($high - $low) / 16000.0))}]
    set walk {}
    foreach entry $band {
      lassign $entry inst x y
      set row [expr {int(double($y - $low) / ($high - $low) * $rows)}]
      lappend walk [list $inst [expr {$row % 2 ? $x : -$x}] $row]
    }
    lappend result [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $walk]] {lindex $entry 0}]
  }
  return $result
}

# A flip-flop whose data comes, through inverters or buffers, from a register of
# another domain is a synchronizer's first stage.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [$driver getName]
    if {[dict exists $domain_of $name]} {
      return [expr {[dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
    }
    if {[[$driver getMaster] isSequential]} {
      return 1
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# stitch
# SDFH has only QN, so every flip-flop inverts the shifted data: a pattern leaves
# scan_out inverted once for each flip-flop in the chain.
set index 0
foreach clock $domains {
  foreach chain [order_chains [dict get $members $clock] [dict get $chain_count $clock]] {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [first_stage [lindex $chain $last] $domain_of]} {
      incr last -1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low through a buffer; that buffer now repeats the chain.
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set inputs [expr {$buffer eq "" ? {} : [lmap iterm [$buffer getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]}]
    if {[llength $inputs] != 1} {
      puts "\[ERROR\] scan_out\[$index\] is not driven by a buffer"
      exit 1
    }
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }

    puts [format "chain %2d  %s  %4d flip-flops" $index $clock [llength $chain]]
    incr index
  }
}

# every scan flip-flop in exactly one chain, and no chain across domains
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clock ""
  for {set step 0} {$step <= $scan_flops} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set next_clock [dict get $domain_of [$next getName]]
    if {$clock ne "" && $next_clock ne $clock} {
      puts "\[ERROR\] chain $chain mixes $clock and $next_clock at [$next getName]"
      exit 1
    }
    set clock $next_clock
    incr stitched
    set net [[$next findITerm QN] getNet]
  }
}
if {$stitched != $scan_flops} {
  puts "\[ERROR\] $stitched of $scan_flops scan flip-flops are on a chain"
  exit 1
}

check_constraints

write_db $::env(FLOW_OUTPUT)
