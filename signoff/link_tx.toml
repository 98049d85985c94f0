include = "signoff/link_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/final/6_final.odb"
gds = "build/flow/final/6_final.gds"

[[mode]]
name = "FULL"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "HALF"
sdc = ["constraints/half.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan ports: each chain is timed on its own clock, like the north outputs
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["FULL", "HALF"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ck_fab", "ck_txf", "ck_txh", "ck_scan"]
driver = "BUFx8_ASAP7_75t_R"

# shift runs at 100 MHz from the tester
[[timing.port]]
name = ["*"]
modes = ["SHIFT"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps DFFHQN for SDFH and stitches the chains by location after global placement"
