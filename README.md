# link_tx

link_tx is the flit-mode link transmitter of one port of a 64-port scale-up
switch. It takes 64-byte words from the crossbar on CK_FAB into five
credit-gated virtual-channel queues, packs them into 256-byte flits with a
header, CRC-64 and FEC, keeps every data flit in a replay buffer until the
partner acknowledges it, and sends one 512-bit word per CK_TX cycle to the PHY.
It is implemented flat in ASAP7 at 1.0625 GHz with 16 SRAM macros, in three
modes (FULL, HALF, SHIFT) on one database.

![routed layout](runs/release_1_2_routed.png)

The picture is the routed layout of release 1.2 (243.81 x 162.54 um),
drawn from the GDS of the release 1.2 run's ECO database by
`make eco-routed-picture`: M2 grey, M3 light blue, M4 green, M5 orange, M6
red, M7 purple, and the M8 and M9 straps as dark outlines. The eight replay
SRAMs fill the middle band and the eight queue register files the south
row. runs/routed.png is the release 1.1 layout, runs/clock_mux_eco.png the
site of the CK_TX mux after the ECO, and runs/placed.png the placed design
with the flip-flops coloured by unit.

Release 1.2 is signed off. It is release 1.1's database with the AO222 at
the CK_TX root replaced by a NAND2 for each clock source into a NAND3, as
an ECO with its own sign-off configuration (document "Clock mux ECO"). Its
`make signoff` built the release database from a fresh clone of commit
7e61210 on an empty build folder. The ECO layout stage of that commit
stopped on a fault of its own error handler, and the clone, fast-forwarded
to 5be22db, ran `make signoff` again on the same build folder, which
redid only the ECO stages. The sign-off step read `SIGNOFF PASS
link_tx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`,
with `frozen` passing, and every own script passed (`signoff: 10 passed, 0
failed`; runs/release_1_2.rst, runs/release_1_2_signoff.txt). One own
measurement falls short and stands in signoff/pending: the CK_TX low phase
in FULL, 469.99 ps at SS and 469.83 ps at FF at the mux output and 450.38
and 454.18 ps at the register clock pins, against the 470 ps that the rate
switch must keep in simulation. It is not a check of the sign-off command.
How the design got there:

- On the second pass (runs/second_pass.rst) every check passed except hold
  in SHIFT, which one scan input missed by 9.3 ps at FF.
- The ECO rounds (runs/second_pass_eco.rst) repair the routed database one
  mode and corner a session, first by threshold swaps that keep every wire.
  The third and fourth ECO runs read `SIGNOFF PASS` on a database built
  stage by stage over several sessions.
- The clean-checkout run of ff4ce2c (runs/clean_checkout.rst) repeated that
  from the sources alone. Release 1.0 (b8a671d) repeated it with the flow's
  later global-route and ECO set-up, and release 1.1 (1e3356b) with the
  port buffers at the pins.
- Release 1.2 adds the clock mux ECO (runs/clock_mux_eco.rst for its first
  run, runs/release_1_2.rst for the release run).

## RTL freeze

The RTL is frozen at commit f34d972 (its last RTL change is ab75dbb). The
second pass met every functional, logic and timing check on it but one
SHIFT hold path, which is a matter of layout. At the first synthesis of the
frozen RTL the netlist has 47,971 standard cells with 6,699.3 um2 of cell
area, and the 16 macros take 13,483.0 um2. The 3:2 outline at 52% starting
utilization then gives a core of 241.65 x 160.38 um (52.1%) and a die of
243.81 x 162.54 um, 39,628.9 um2. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. A change that
takes the idle-flit mask of the CRC and FEC sums after their XOR trees was
tried and is not in the RTL, because its global-route trial ended 8.7 ps
worse than the same flow on the frozen RTL (runs/second_pass.rst).

## Targets

Figures come from the release 1.2 run (runs/release_1_2.rst): from its
sign-off step on the ECO database (runs/release_1_2_signoff.txt) and its
own scripts, unless the run column names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Payload throughput, full rate | 476 Gb/s | 476.09 Gb/s | bench `workload`, sign-off step |
| Payload throughput, half rate | 238 Gb/s | 238.04 Gb/s | bench `workload_half`, sign-off step |
| Die area, outline at RTL freeze | 39,629.0 um2 or less | 39,629 um2 (243.81 x 162.54 um) | sign-off step, goals |
| Setup at SS, routed | met | +4.6 ps FULL, +8.4 ps HALF, +8.4 ps SHIFT | sign-off step |
| Hold at FF, routed | met | +1.62 ps FULL, +1.59 ps HALF, +1.59 ps SHIFT | sign-off step |
| Slew, every pin | 320 ps or less | 307.8 ps at SS, 313.7 ps at FF | sign-off step |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 335.0 ps FULL, 340.6 ps HALF (routed, extracted) | `make eco-clocks`, runs/release_1_2_clocks.txt |
| CK_FAB insertion delay at SS | 350 ps or less | 196.8 ps (routed, extracted) | same table |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 58.9 ps, CK_FAB 29.6 ps (routed, extracted) | same table |
| Clock-pin slew | 60 ps or less | 49.8 ps at TT | sign-off step |
| SLVT share of cells | 32% or less | 16.1% of 54,530 cells | `scripts/slvt_share.py` |
| Static IR drop per rail | 2.5% or less | 2.09% VDD, 2.12% VSS (14.9 mV), at 170.78 mW | sign-off step |
| Rate switch, ten under traffic | no pulse under 470 ps, 64 CK_TXH cycles | 470 ps shortest (zero delay), 21.98 cycles worst; 22.3 cycles over 16 switches in the bench | `tests/run_clock_pulse.sh` on the release RTL (commit db6db6e, runs/rate_switch.rst) and in CI on the patched RTL; bench `rate_switch`, sign-off step |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | 8.89 cycles worst | bench `nak_latency`, sign-off step |
| Skew and insertion table, FULL and HALF, one database | a table in runs/ | runs/release_1_2_clocks.txt, runs/clock_table.rst (routed, SS and FF) | `make eco-clocks` on the release 1.2 run's database; `make clock-table` on the release 1.1 run's |
| Coverage of lines and branches | 90% | 99.56% of lines, 98.0% of branches | sign-off step |

Setup at SS in FULL is the `tx_data[178]` output budget. The NAND3 at the
CK_TX root adds about 12 ps of insertion against the AO222, and the outputs'
budget follows the tree, so that margin fell from +20.7 ps on the release
database of the same build. Hold at FF is the write data of a replay SRAM.
It lost 1.0 to 1.2 ps to the ECO, because the NAND3 gives `clk_tx` slower
edges (Design review, row E-11).

The rate-switch rule is measured, as the requirements and the plan define
it, in simulation, on the CK_TX net without cell delays. On the routed
database the CK_TX low phase in FULL is shorter, because every cell of the
mux and tree falls more slowly than it rises. Without derate and with the
late arrivals of both edges it is 469.99 ps at SS and 469.83 ps at FF at
the mux output, and 450.38 and 454.18 ps at the register clock pins
(release 1.1: 452.42 and 461.69 ps at the mux output, 429.59 and 445.69 ps
at the register pins). These figures stand in signoff/pending under their
own key. Sign-off's pulse-width check passes.

The clock figures come from the routed database with extracted wires and
the typical-only SRAM views, so the SRAM pins' figures are estimates. The
IR figure takes the macros' Liberty power plus the locked `macro_mw` for
each (121.8 mW for the 16 macros), more than the 52 mW that the
requirements give the macros. The design is flat, so flat timing across a
hierarchy does not apply.

## Releases

A release is named by its commit. Its RTL commit is the last commit at or
before it that changed rtl/, and release 1.2 takes release 1.1's RTL with
the patch in eco/ applied.

| Release | Commit | RTL commit | Run record |
|---|---|---|---|
| 1.0 | b8a671d | ab75dbb | runs/release_1_0.rst |
| 1.1 | 1e3356b | ab75dbb | runs/release_1_1.rst |
| 1.2 | 5be22db | ab75dbb + eco/ patch at 7fde15a | runs/release_1_2.rst |

## Release 1.2

Release 1.2 is commit 5be22db. It replaces the AO222 at the CK_TX root by
a NAND2 for each clock source into a NAND3, as an ECO on the release 1.1
database (document "Clock mux ECO"). The RTL,
constraints and test changes are patches in `eco/`, which `make` applies to
a copy in build/eco/src. The release 1.1 RTL, constraints and flow scripts
are unchanged, so `make gds` still builds the release 1.1 database, and the
ECO stages start from it. The ECO has its own sign-off configuration,
signoff/link_tx_eco.toml, with the same locked limits, a `[frozen]` table
whose start is the release 1.1 database, the synthesis of the patched RTL
for equivalence, and a bound of 250 on the nets rerouted.

In the release 1.2 run the ECO layout stage placed the four cells with no
other cell moved and routed the ten nets of the change in 23.2 min, with the
clock NDR taken off the untouched nets for the route. Sign-off counted 131
nets rerouted, 192 in the ECO's first run without that step
(runs/clock_mux_eco.rst). A second sign-off run of the same database with
the release bars (`signoff run --release`) read `SIGNOFF PASS` too. `make
eco-views` then built the hand-off views from the ECO database and passed
their checks. Every checked figure of the nine timing models lies within
0.92 ps of flat timing, the abstract keeps 1,270 of 1,270 free M7 tracks
open, and both netlists match the database (174,887 instances with supply
pins, 54,546 for timing).

What is closed and what is open:

- Closed: the ECO's whole sign-off run, with `frozen`, equivalence of the
  patched RTL and the bound on rerouted nets; the cause of the extra nets
  rerouted (review row E-7); the enable checks in every
  mode; insertion and skew within their limits; the hand-off views of the
  ECO database.
- Open: the CK_TX low phase in FULL misses 470 ps at the mux output by
  0.01 ps at SS and 0.17 ps at FF, and at the register pins by 19.6 and
  15.8 ps (signoff/pending). Review row E-11 (the hold loss below the NAND3
  root) stays open.

To build release 1.1 alone, run `make gds` and then
`signoff run signoff/link_tx.toml`, or check out commit 1e3356b and run
`make signoff` there.

## Release 1.1

Release 1.1 is commit 1e3356b, with the RTL frozen at f34d972. Its
clean-checkout `make signoff` (runs/release_1_1.rst) built every stage from
a fresh clone on an empty build folder, read `SIGNOFF PASS link_tx: 29
passed`, and passed every own script that it runs (`signoff: 6 passed, 0
failed`). A second sign-off run of its database with the release bars
(`signoff run --release`) read `SIGNOFF PASS` too. The commits after
1e3356b add the ECO and change the views check, the documents and the
records, and leave the release flow's RTL, constraints and scripts as they
are, so every stage of that flow, and with it the release database, is
that of 1e3356b.

The previous release is 1.0, commit b8a671d (runs/release_1_0.rst).
Release 1.1 differs from it in one rule of the placement repair, which now
also puts a buffer at the pin of a port whose single buffer or inverter
lies more than 10 um away (1,114 port buffers, against 597). The commit
after it adds the netlists' read-back to `make views-check`.

`make views` writes the hand-off views from the final database into
build/views, one tool session for each file or mode and corner:

| View | File |
|---|---|
| layout | link_tx.gds, link_tx.odb |
| netlist, without and with supply pins | link_tx.v, link_tx_pg.v |
| parasitics at SS, TT and FF | link_tx_SS.spef, link_tx_TT.spef, link_tx_FF.spef |
| constraints for FULL, HALF and SHIFT, self-contained | link_tx_full.sdc, link_tx_half.sdc, link_tx_shift.sdc |
| timing models for each mode at SS, TT and FF | link_tx_MODE_CORNER.lib (nine files) |
| abstract, pins as placed, M7 tracks for the buses above left open | link_tx.lef |

`make views-check` holds the models against flat timing of the netlist and
its parasitics, the abstract against the pin edges, the free M7 tracks and
the GDS, and both netlists, read back against the LEF masters, against the
database (doc/integration.rst, section Hand-off views). On the release 1.1
run's database every check passes. Every checked figure of the nine models
lies within 0.92 ps of flat timing against the check's 3 ps, `tx_data[0]`
within 0.33 ps where release 1.0 missed by up to 5.82 ps, and both
netlists match the database (175,069 instances with supply pins, 54,654 in
the netlist for timing). The release's tools are those of the Tools
section below, at the versions it was built with: Yosys 0.69, OpenROAD 26Q2
with OpenROAD-flow-scripts, Verilator 5.046, Icarus Verilog 13.0, KLayout
0.30.12, Python 3.11 and `signoff` 1.6d.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: data flow, units, clocks, floorplan, derived sizes and margins |
| doc/interface.rst | ports, registers, status word, flit format, transmission and reset behaviour |
| doc/integration.rst | notes for chip integration |
| doc/design_review.rst | review findings and the test or run that covers each |
| runs/runs.rst | the run table and, beside it, a record of each run that decided something |

## Tools

The flow needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog,
Python 3 with pytest, KLayout's Python module (`PYTHON_EXE`) for the picture,
and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/link_tx_eco.toml` (release 1.2)
or `signoff run signoff/link_tx.toml` (release 1.1) counts as signed off.
`make model` installs rumur from Debian's packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): model tests, unit benches, the bench, coverage and mutants through `signoff`, the CK_TX pulse test, the flow through global placement and repair, `signoff --early` on the placed database, the floorplan and scan rules, and the own checks below. Placement and the mutants run side by side from the start, the short steps beside them, and the steps on the placed database together; a clean clone of b478012 with an empty HOME took 23.6 min with a sign-off run beside it, and one of 0ac15f8 26.5 min on an otherwise idle machine, placement 23.8 min of it (39 min with the steps in sequence) |
| `make place` | synthesis through global placement and repair, one database per stage under `build/flow` |
| `make cts cts-report` | the clock-tree stage and the insertion and skew table for FULL and HALF at SS and FF |
| `make grt route eco final gds` | global route with repair in FULL, hold repair in SHIFT, detailed route, the ECO rounds, the final database and netlist, the GDS. The ECO rounds run one mode and corner a session: hold at FF in SHIFT, FULL and HALF, then setup (to +5 ps) and slew at SS, then slew and hold at FF in each mode, by threshold swaps that keep every wire. A round that adds, resizes or moves cells first splits the loads of nets within 75% of the slew limit, then legalizes, which takes the wires off most nets, and routes them again (56.4 min on 14 threads in the release 1.1 run; runs/release_1_1.rst). A round with nothing to repair passes its database on unchanged. `ECO=0` takes the detailed route's database instead |
| `make clocks-final` | the insertion and skew table from the final database with extracted wires |
| `make views views-check` | the hand-off views from the final database into build/views (GDS, database, netlists with and without supplies, SPEF for SS, TT and FF, self-contained SDC for each mode, a Liberty timing model for each mode and corner, one session each, and the LEF abstract with the free M7 tracks open), then their checks: the models against flat timing of the netlist and SPEF, the abstract's pins and free tracks, and both netlists, read back against the LEF masters, against the database's instances, connections and supply pins |
| `make rate-switch-sta clock-table output-wires` | the enable checks and CK_TX pulse widths at SS and FF in each mode, the clock table, and each output's distance to its driver and register, from a routed database (`RECORD_INPUT`), for runs/rate_switch.rst, runs/clock_table.rst and runs/output_registers.rst |
| `make eco-cells eco-layout eco-gds` | the clock mux ECO on the release database: the study of the NAND cells' sizes and flavours, the layout stage (the four cells placed with every other cell locked, and only their nets routed again), then the ECO's final database, netlist and GDS in build/eco/final |
| `make eco-src eco-synth eco-bench` | the patched copy of the sources, its synthesis for equivalence, and the bench on the patched RTL through the ECO's sign-off configuration |
| `make eco-clocks eco-records eco-enable-checks eco-views` | on the ECO database: the clock table, the rate-switch and clock records, the enable checks in each mode at SS and FF, and the hand-off views with their checks, in build/eco |
| `make signoff` | the release 1.1 database to GDS, the ECO on it, then `signoff run signoff/link_tx_eco.toml` and the own checks on the ECO's final database, with one summary line |
| `make routed-picture eco-routed-picture eco-picture` | the routed pictures: release 1.1's layout (runs/routed.png) from the release flow's GDS, the layout above from the ECO's GDS, and the mux site from the ECO's GDS |
| `make scan-shift four-state slvt-share` | own checks: a shift through every scan chain of the placed netlist, a four-state simulation of each reset, the SLVT share |
| `make picture` | the placement picture above, from the placed database |
| `make model` | the Murphi protocol models (outside CI, about three minutes) |

A stage is redone only when the content of its inputs changes. The
thread counts (`FLOW_CORES`, default 8, and `ECO_CORES`, default 14) are
inputs too, since a route differs between thread counts: a `make` call
with another count redoes the flow from synthesis. Two clean builds of one
commit at the same counts are identical up to the clock tree's last
legalization. The `optimize_mirroring` step at the end of the clock-tree
and global-route stages breaks ties differently from run to run, so it
flips a few cells (CK_TX delay buffers, one register) differently, and
every later database differs. Five global routes of one input gave the
same timing, wire length and repairs, and route guides of equal MD5, but
four different sets of orientations. Over four clean builds of the
release flow the final figures differ by 3.3 ps in setup at SS, 7.8 ps in
hold at FF and 36 ps in the worst slew (run record "Repeatability of the
release flow"), and each met the timing and slew limits. The two
builds with an ECO database (the release 1.2 run and a clean-checkout `make
signoff` of commit 7018c12 on another machine of the same kind) both passed
sign-off, with setup at SS in FULL from +0.87 to +4.6 ps, hold at FF 4.4 to
6.3 ps apart, and the CK_TX low phase at the mux output on either side of
470 ps (runs/repeatability.rst, section ECO database).
`build/` holds every generated file and is not committed.

## Known weaknesses

Found by the project's own runs, probes and review, and not yet mended:

- The CK_TX low phase in FULL is under 470 ps on the routed database. In
  release 1.1 it is 452.42 ps at the mux output and 429.59 ps at the
  register clock pins at SS without derate (signoff/pending,
  runs/rate_switch.rst). The clock mux ECO of release 1.2 brings the mux
  output to 469.99 ps at SS and 469.83 ps at FF, and the register pins to
  450.38 and 454.18 ps (runs/release_1_2.rst; 470.03, 469.99, 450.48 and
  454.51 ps in the first ECO run). The rest is the tree's own
  distortion, most of it in the leaf buffers. A resized `ck_txf` root
  buffer, tried once, brought FF to 470.56 ps and took SS to 469.94 ps.
- Sign-off counts 131 nets rerouted by the ECO, of which only 16 differ in
  their shapes: the ten of the change and six other signal nets.
  The other 115 are the untouched nets under the clock NDR. The stage takes
  the rule off them for its detailed route, because the router reads
  routed wires back without their taper and would rework them (192 nets in
  the first ECO run), and the router then writes their wires back with the
  same shapes and without the taper flags (runs/release_1_2.rst). The
  ECO's goal allows 250.
- Hold at FF fell by 0.7 to 1.3 ps in the ECO, to +1.59 ps in the release
  1.2 run and +0.80 ps in the first ECO run, because the
  NAND3 root gives `clk_tx` slower edges and OpenSTA passes the scan
  inputs' slew through arcs that case analysis holds. Cutting those arcs in
  the mode files gave back 0.25 to 0.5 ps in a what-if, and is not in the
  ECO's constraints (Design review, row E-11).
- Any ECO round that changes a cell routes most nets again (56.4 min in the
  SHIFT round of the release 1.1 run). Its legalizer places every cell
  anew, so the global router destroys the wires of most nets. With the
  unchanged cells locked the route kept them, but stopped on DRT-1231 at an
  unchanged scan pin, and its first two iterations took as long as before
  (runs/eco_incremental.rst).
- The load split before an ECO route is judged on the routed wires that the
  route then replaces, so its margin is not proved. On the final database
  of the release 1.1 run the worst slew is 277.9 ps at SS and 278.1 ps at FF
  against 320 ps, but that is one run.
- A hold miss that the last rounds at FF find goes to the general round;
  no setup round follows its route. The release 1.1 run found none.
- CI took 23.6 min on a clean clone of b478012 with an empty HOME, with a
  sign-off run beside it, against the 20 min aimed at. Synthesis and
  placement took 20.5 min of it on their 8 threads, and the early sign-off
  run on the placed database 3 min after them. A clean clone of 091a094
  took 33.4 min at low priority beside a detailed route of 12 threads.
- Three mutants survive (28 of 30 and 19 of 20 caught in the release 1.1
  run): `wr_gray` kept through the CK_FAB link reset, and two phases of the
  mailbox handshake. No port or register shows them (Plan, section on the
  testbench).
- `CREDIT_ERRORS` counts one VC's returns that cross to CK_TX in one
  mailbox transfer as one event, as the Interface specification now states.
  The bench's lower bound merges returns greedily and is not proved to be
  the least (Design review, row V-2).
- Under Verilator the kit's Verilog model of DFFASRHQNx1 lets the second
  stage of the rate synchronizers take the first stage's new value on the
  same edge. A bench built on the kit's cell models then starts CK_TX one
  cycle early after some resets (`reset_tx`, `acks`). The sign-off build's
  cell models do not, and in silicon the path is an ordinary hold-checked
  one.
- The locked `power.macro_mw` is added to the macros' own Liberty power, a
  limit that may misstate the requirements; IR passes even so.
