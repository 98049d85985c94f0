source /opt/signoff/sdc.tcl

# south, fabric stream and configuration response
set fabric [at_mean_arrival CK_FAB]
set_input_delay {*}$fabric -max 450 [get_ports -filter "direction == input" fab_in_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" fab_in_*]
set_output_delay {*}$fabric -max 500 [get_ports {fab_in_ready* fab_in_cfg_ready cfg_rsp_*}]
set_output_delay {*}$fabric -min 0 [get_ports {fab_in_ready* fab_in_cfg_ready cfg_rsp_*}]

# west, receiver status
set_input_delay {*}$fabric -max 550 [get_ports st_*]
set_input_delay {*}$fabric -min 0 [get_ports st_*]

# north, PHY
# The PHY samples at its own pins, so the budget counts from the clock edge at our clock
# pin and not from the registers' mean arrival.
set tx_period [get_property [get_clocks $tx_clock] period]
set_output_delay -clock $tx_clock -max [expr {0.4 * $tx_period}] [get_ports tx_*]
set_output_delay -clock $tx_clock -min 0 [get_ports tx_*]

# east, resets
# Both resets assert asynchronously and are released through the reset synchronizers,
# so the pins only get a bound.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_fab_n rst_tx_n}]
# The release is synchronized, so the pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_fab_n rst_tx_n}]

# east, scan
# The flow stitches the CK_FAB registers into the first chains and the CK_TX registers
# into the rest. In functional modes each chain's ports are timed on its own clock, with
# 40% of its period outside the block.
set fabric_chains 5
set fabric_scan {}
set transmit_scan {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain < $fabric_chains} {
    lappend fabric_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend transmit_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set fabric_period [get_property [get_clocks CK_FAB] period]
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports -filter "direction == input" $fabric_scan]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" $fabric_scan]
set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports -filter "direction == output" $fabric_scan]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" $fabric_scan]
set transmit [at_mean_arrival $tx_clock]
set_input_delay {*}$transmit -max [expr {0.4 * $tx_period}] [get_ports -filter "direction == input" $transmit_scan]
set_input_delay {*}$transmit -min 0 [get_ports -filter "direction == input" $transmit_scan]
set_output_delay {*}$transmit -max [expr {0.4 * $tx_period}] [get_ports -filter "direction == output" $transmit_scan]
set_output_delay {*}$transmit -min 0 [get_ports -filter "direction == output" $transmit_scan]
