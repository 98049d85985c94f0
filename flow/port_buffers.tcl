# Give every signal port a buffer of its own at the pin. A port whose only driver or load
# is a buffer, inverter or delay cell within 10 um of the pin is left as it is, so a second
# call adds nothing. A single cell further away gets a port buffer as well: the output
# inverters behind the flip-flops sit beside their registers, up to 112 um from the pins,
# and the block's timing model leaves out the resistance of the wire between a port's
# driver and its pin (runs/output_registers.rst). Clock inputs get a BUFx16f, everything
# else a BUFx4. The PHY clocks get none, because the tree builder puts its root buffer at
# each of them, and a buffer ahead of that root added 19 ps to every CK_TX latency at SS.
proc buffer_ports_at_pins {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[llength $iterms] == 1} {
      set single [[lindex $iterms 0] getInst]
      lassign [$single getLocation] cell_x cell_y
      if {[regexp {^(BUF|INV|HB)} [[$single getMaster] getName]]
          && abs($cell_x - $pin_x) + abs($cell_y - $pin_y) <= 10 * [$block getDbUnitsPerMicron]} {
        continue
      }
    }
    if {[llength $iterms] == 0} {
      continue
    }
    set name [$bterm getName]
    if {$name in {ck_txf ck_txh}} {
      continue
    }
    set cell [expr {$name in {ck_fab ck_txf ck_txh ck_scan} ? "BUFx16f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_net_$name]
    $inner setSigType [$net getSigType]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "port buffers: $added"
}
