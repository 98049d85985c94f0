# Every path between the fabric and transmit clocks ends on a synchronizer or on data held
# under a synchronized handshake or Gray pointer. Each is bounded to the faster clock's period.
set_max_delay -ignore_clock_latency 941 -from [get_clocks CK_FAB] -to [get_clocks CK_TXF]
set_max_delay -ignore_clock_latency 941 -from [get_clocks CK_TXF] -to [get_clocks CK_FAB]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks CK_FAB] -to [get_clocks CK_TXH]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks CK_TXH] -to [get_clocks CK_FAB]
# synchronized, so no hold requirement
set_false_path -hold -from [get_clocks CK_FAB] -to [get_clocks {CK_TXF CK_TXH}]
set_false_path -hold -from [get_clocks {CK_TXF CK_TXH}] -to [get_clocks CK_FAB]
