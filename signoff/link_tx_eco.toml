include = "signoff/link_tx.limits.toml"
name = "link_tx-eco"
design = "eco/design.json"
patience = 4

[files]
# The netlist that the release layout was built from. The ECO's NAND2 and NAND3 compute the
# AO222's function, so equivalence proves the change against it; rtl compares the layout
# with the patched RTL. A synthesis of the patched RTL maps the CRC-64 and FEC XOR trees
# otherwise, and on the release 1.6 build 166 of their registers stayed undecided there.
synth = "build/flow/results/1_2_yosys.v"
odb = "build/eco/final/6_final.odb"
gds = "build/eco/final/6_final.gds"

# the release layout, changed only at the CK_TX mux
[frozen]
start = "build/flow/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the AO222 at the CK_TX root, replaced by the four cells below
  "u_tx_clock_mux.u_mux",
  # the NAND2 for each source and the NAND3 that joins them
  "u_tx_clock_mux.u_full_nand",
  "u_tx_clock_mux.u_half_nand",
  "u_tx_clock_mux.u_scan_nand",
  "u_tx_clock_mux.u_mux_nand",
  # the two root buffers of clk_tx, unmoved and unsized, now driven by the NAND3 (the tree
  # builder's name of the second one on the release 1.8 build)
  "clkbuf_0_clk_tx",
  "delaybuf_17_CK_TXF",
  # the stall gates that take their SLVT twin in place (ECO_GATE_SWAPS in flow/eco.mk)
  "u_align_gate_leaf_4",
  "u_align_gate_leaf_6",
  "u_align_gate_leaf_8",
  "u_fetch_gate_leaf_5",
]
reason = "the CK_TX mux ECO replaces the AO222 at the root of clk_tx by three NAND2 and a NAND3, so the AO222 is removed, the four cells are added at its site, and the two buffers that clk_tx drives see a new driver; four stall gates take the SLVT twin of their master in place, with the same outline and pins, for the CK_TX insertion limit; no other cell moves or changes"

# the ten nets of the change, with room for the clock nets under the NDR. the router reads
# routed NDR wires back without their taper, so even an unchanged route finds M1/M2 spacing
# violations on them and reworks those nets and their neighbours (192 nets in the first ECO
# run). the stage now takes the NDR off untouched nets for its route and restores it after.
# the release 1.2 run counted 131, of which 16 changed shape (the ten and six other signal
# nets) and 115 NDR clock nets lost only their taper flags
[[goal]]
figure = "nets_rerouted"
max = 250

[[mode]]
name = "FULL"
sdc = ["build/eco/src/constraints/full.sdc"]

[[mode]]
name = "HALF"
sdc = ["build/eco/src/constraints/half.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["build/eco/src/constraints/shift.sdc"]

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


# clock-domain crossings (NUM_VC 5), checked with signoff --only crossings

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_tx_n"]
to = ["u_link_reset.fab_seen", "u_link_reset.tx_seen", "u_link_reset.tx_released"]
modes = ["FULL", "HALF"]
reason = "release flags cleared at once by either pin, not a reset chain. when the clear lifts, tx_released's input is low (tx_seen is cleared with it); fab_seen and tx_seen can take a high input only while their own side is in reset, and are read only by their own hold term, a sync_bit into the other clock, or tx_released, which tx_link_rst holds low meanwhile"

[[crossing]]
scheme = "other"
from = ["rst_tx_n"]
to = ["u_tx_clock_mux.u_select"]
modes = ["FULL", "HALF"]
reason = "mux select cleared through u_clear; the same clear holds both enables low, so CK_TX has no edge until two source clock edges after the release, and its input select_half is low while tx_link_rst is high"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_tx_n"]
modes = ["FULL", "HALF"]
reason = "each pin clears its own two-stage reset synchronizer; rst_fab_n also clears the three-stage CK_TX reset synchronizer of the other pin, and rst_tx_n the CK_FAB capture flop, which only a sync_bit reads, and the clock mux's two-flop enable synchronizers. each is released on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_vc_queue.wr_gray", "u_vc_queue.rd_gray", "u_ack_sync.ack_gray", "u_ack_sync.next_gray", "u_nak_sync.write_gray", "u_nak_sync.read_toggle"]
reason = "registered gray pointers and counts, and the release toggles of the NAK queue rows, one sync_bit per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.forward_request", "u_mailbox.forward_acknowledge", "u_mailbox.return_request", "u_mailbox.return_acknowledge"]
reason = "toggle request and acknowledge of the two mailbox handshakes, one sync_bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.fab_seen", "u_link_reset.tx_released"]
reason = "reset release flags, one sync_bit each into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_clock_mux.u_full_sync_stage2", "u_tx_clock_mux.u_half_sync_stage2"]
gated_by = ["u_tx_clock_mux.u_select"]
reason = "glitch-free clock mux: each enable goes into rate_ctrl's sync_bit and, as the interlock, into the other clock's two-flop enable synchronizer together with the mux select"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.forward_held"]
to = ["u_mailbox.forward_tx"]
reason = "held forward record, loaded only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.return_held"]
to = ["u_mailbox.return_fab"]
reason = "held return record, loaded only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_nak_sync.nak_rows*"]
# the netlist may name nak_seq_tx after the nak_seq port
to = ["u_nak_sync.nak_seq*"]
reason = "NAK queue rows, read into CK_TX on every edge and offered only once the synchronized write pointer makes them readable"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_clock_mux.u_select"]
gated_by = ["u_tx_clock_mux.u_full_sync_stage2", "u_tx_clock_mux.u_half_sync_stage2"]
reason = "glitch-free clock mux: the select goes into each source clock's two-flop enable synchronizer, interlocked with the other clock's enable"

# reserved bits of the ports
[[allow]]
what = "constant_output"
names = ["cfg_rsp_data[16]", "cfg_rsp_data[17]", "cfg_rsp_data[19]", "cfg_rsp_data[21]", "cfg_rsp_data[23]", "cfg_rsp_data[24]", "cfg_rsp_data[25]", "cfg_rsp_data[28]", "cfg_rsp_data[29]", "cfg_rsp_data[31]"]
reason = "no register returns these bits: the widest registers are 16 bits, and the identification word 4C54_0000 plus NUM_VC sets only bits 18, 20, 22, 26, 27 and 30 of the upper half"

[[allow]]
what = "unread_input"
names = ["st_data[53]", "st_data[54]", "st_data[55]", "st_data[56]", "st_data[57]", "st_data[58]", "st_data[59]", "st_data[60]", "st_data[61]"]
reason = "reserved and ignored in the status word (Interface, Status input)"
