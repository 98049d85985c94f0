create_clock -name CK_FAB -period 1000 [get_ports ck_fab]
set_clock_uncertainty -setup 30 [get_clocks CK_FAB]
set_clock_uncertainty -hold 8 [get_clocks CK_FAB]

create_clock -name CK_TXF -period 941.176 [get_ports ck_txf]
set_clock_uncertainty -setup 28 [get_clocks CK_TXF]
set_clock_uncertainty -hold 8 [get_clocks CK_TXF]

create_clock -name CK_TXH -period 1882.353 [get_ports ck_txh]
set_clock_uncertainty -setup 56 [get_clocks CK_TXH]
set_clock_uncertainty -hold 8 [get_clocks CK_TXH]
