set tx_clock CK_TXF
source constraints/clocks.sdc

# functional mode at full rate
set_case_analysis 0 [get_ports scan_mode]
# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# CK_TXH still clocks the mux's own half-rate enable synchronizer, but its arc through the
# mux is cut so that CK_TXF alone reaches CK_TX. A clock sense stop would let CK_TXH on
# as data and give every CK_TX register a second clock.
set_disable_timing -from B1 -to Y [get_cells u_tx_clock_mux.u_mux]

source constraints/environment.sdc
source constraints/tx_clock_mux.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
