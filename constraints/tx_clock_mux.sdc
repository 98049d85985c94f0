# Each enable may change only while its own clock is low at the mux, so it must be set up
# before the rising edge and held past the falling edge. OpenSTA infers no clock gating
# check on an AO222, so these data checks stand in for it.
set_data_check -rise_from [get_pins u_tx_clock_mux.u_mux/A1] -to [get_pins u_tx_clock_mux.u_mux/A2] -setup 0
set_data_check -fall_from [get_pins u_tx_clock_mux.u_mux/A1] -to [get_pins u_tx_clock_mux.u_mux/A2] -hold 0
set_data_check -rise_from [get_pins u_tx_clock_mux.u_mux/B1] -to [get_pins u_tx_clock_mux.u_mux/B2] -setup 0
set_data_check -fall_from [get_pins u_tx_clock_mux.u_mux/B1] -to [get_pins u_tx_clock_mux.u_mux/B2] -hold 0

# A data check is zero-cycle. The enables leave their synchronizers on the falling edge, so
# setup moves to the next rising edge and hold to that same falling edge.
set_multicycle_path -setup 1 -through [get_pins {u_tx_clock_mux.u_mux/A2 u_tx_clock_mux.u_mux/B2}]
# hold on the launching falling edge
set_multicycle_path -hold -1 -through [get_pins {u_tx_clock_mux.u_mux/A2 u_tx_clock_mux.u_mux/B2}]

# Past the mux an enable only starts or stops clock edges. Its arcs to the output are cut
# so that it does not reach the registers as a second clock.
set_disable_timing -from A2 -to Y [get_cells u_tx_clock_mux.u_mux]
# as above, for the half-rate enable
set_disable_timing -from B2 -to Y [get_cells u_tx_clock_mux.u_mux]

# The two PHY clocks meet only at the mux's own enable synchronizers, each enable
# sampled on the other clock's falling edge. Those paths are bounded to a CK_TXF period.
set_max_delay -ignore_clock_latency 941 -from [get_clocks CK_TXF] -to [get_clocks CK_TXH]
# as above, in the other direction
set_max_delay -ignore_clock_latency 941 -from [get_clocks CK_TXH] -to [get_clocks CK_TXF]
# synchronized, so no hold requirement
set_false_path -hold -from [get_clocks CK_TXF] -to [get_clocks CK_TXH]
# synchronized, so no hold requirement
set_false_path -hold -from [get_clocks CK_TXH] -to [get_clocks CK_TXF]
