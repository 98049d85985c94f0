# link_tx: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.5

# clocks by name; each holds in every mode that defines it
[[timing.clock]]
name = ["CK_TXF"]
modes = ["FULL", "HALF", "SHIFT"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["CK_TXH"]
modes = ["FULL", "HALF", "SHIFT"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["CK_FAB"]
modes = ["FULL", "HALF", "SHIFT"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["CK_SCAN"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# north: data valid at the PHY pin by 60% of the CK_TX period after the clock edge at our pin
[[timing.port]]
name = ["tx_*"]
modes = ["FULL", "HALF"]
output_pct = [0.0, 40.0]
against = "pin"

# south: fabric stream and configuration response
[[timing.port]]
name = ["fab_in_*", "cfg_rsp_*"]
modes = ["FULL", "HALF"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# west: receiver status, from across the port
[[timing.port]]
name = ["st_*"]
modes = ["FULL", "HALF"]
input_ns = [0.0, 0.55]

# payload throughput from the workload run, at full and half rate
[[goal]]
figure = "bench_payload_full_gbps"
min = 476.0

[[goal]]
figure = "bench_payload_half_gbps"
min = 238.0

# outline at RTL freeze: 3:2 die whose core holds the frozen netlist's cells and macros at 52%
[[goal]]
figure = "die_area_um2"
max = 39629.0
