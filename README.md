# link_tx

link_tx is the flit-mode link transmitter of one port of a 64-port scale-up
switch. It takes 64-byte words from the crossbar on CK_FAB into five
credit-gated virtual-channel queues, packs them into 256-byte flits with a
header, CRC-64 and FEC, keeps every data flit in a replay buffer until the
partner acknowledges it, and sends one 512-bit word per CK_TX cycle to the PHY.
It is implemented flat in ASAP7 at 1.0625 GHz with 16 SRAM macros, in three
modes (FULL, HALF, SHIFT) on one database.

![routed layout](runs/release_1_8_routed.png)

The picture is the routed layout of release 1.8 (243.81 x 162.54 um), drawn
from the GDS of the release 1.8 run's recovered database by
`make power-routed-picture`: M2 grey, M3 light blue, M4 green, M5 orange, M6
red, M7 purple, and the M8 and M9 straps as dark outlines. The eight replay
SRAMs fill the middle band and the eight queue register files the south
row. runs/release_1_7_routed.png is the layout of release 1.7,
runs/release_1_6_routed.png is the layout of release 1.6,
runs/release_1_5_routed.png the layout of release 1.5,
runs/release_1_4_routed.png the layout of release 1.4,
runs/release_1_2_routed.png the layout of releases 1.2 and 1.3,
runs/routed.png the release 1.1 layout, runs/clock_mux_eco.png the
site of the CK_TX mux after the ECO, and runs/placed.png the placed design
with the flip-flops coloured by unit.

Release 1.8 is signed off. Its RTL mends a fault of release 1.7 at its
ports (run record "Replay counts of waiting restarts"): two NAKs of flits
already sent again, a few CK_FAB cycles apart, restarted a replay once but
counted twice in `NAK_REPLAYS`, because the second found the first one's
restart waiting for the end of the flit. An event that finds a restart
waiting is no longer counted, in `NAK_REPLAYS`, `TIMER_REPLAYS` or the
replays in a row that `REPLAY_LIMIT` bounds. The unit bench `nak_count`
fails on the release 1.7 RTL and passes on the mended one. The block was laid out again
(runs/release_1_8.rst), with three changes after the route:

- The power recovery swaps flip-flops too, and holds every clock arrival
  within 1 ps of the ECO database. The flip-flops on the leaf nets of the
  port budgets' reference pins keep their flavour. The standard cells'
  leakage at SS is 45.2% below the ECO database's (29.5% in release 1.7).
- The stall gate study was run again on this layout, and four stall gates
  take their SLVT twin in the clock mux ECO stage.
- The HALF NAND2 of the clock mux ECO takes its SLVT flavour, which brought
  CK_TX insertion at SS in HALF from 350.1 to 343.1 ps on the ECO database.

`make signoff` ran in a fresh clone on an empty build folder. `make gds`
built the release database at 2cb3af4, and the clone was fast-forwarded to
the commits that name this layout's stall gates and mend the ECO and the
recovery, up to 056c496. The release flow's stamps matched, so the later
runs started at the ECO stage. Its sign-off step read `SIGNOFF PASS
link_tx-power: 30 passed; not applicable: antenna, rebuilt, levels, faults`
(runs/release_1_8_signoff.txt), with worst setup +5.01 ps and worst hold
+1.72 ps over every mode and corner, and every own step passed
(`signoff: 25 passed, 0 failed`). The CK_TX low phase in FULL now meets
470 ps at the mux output and stays short at the register clock pins
(signoff/pending).

Release 1.7 (129ffa8) is the release 1.6 layout, whose RTL mends a fault of
release 1.5 at its ports (run record "NAK bursts at half rate"): at half
rate, or while a rate switch stops CK_TX, NAKs on consecutive CK_FAB cycles
waited one CK_TX cycle each, and the ninth was dropped. The NAK queue now
holds 32 NAKs and offers up to 8 in one CK_TX cycle. Seven stall clock
gates took their SLVT twin in its clock mux ECO stage, and equivalence
compares the layout with the netlist that it was built from. Its sign-off
step read `SIGNOFF PASS link_tx-power: 30 passed`, with CK_TX insertion at
SS of 343.1 ps in FULL and 345.9 ps in HALF, and its power comparison
failed with a leakage saving at SS of 29.5% against 30%
(runs/release_1_7.rst, runs/release_1_7_signoff.txt).

Release 1.6 (75fbf22) laid the mended RTL out and is not signed off: CK_TX
insertion at SS reached 354.1 ps in FULL and 356.8 ps in HALF, the
equivalence proof left 166 CRC and FEC registers undecided, and the leakage
saving at SS was 28.6%. Its sign-off run read `SIGNOFF OPEN link_tx-power
(not signed off): 28 passed; open: equiv` (runs/release_1_6.rst,
runs/release_1_6_signoff.txt).

Release 1.5 is signed off. It is the RTL of release 1.4, which mends four
faults of release 1.3 at its ports (run record "Replay, NAK and reset
faults"): a replay that could start past the newest flit, NAKs lost while
another crossed, a short `rst_fab_n` pulse that let a flit of the old link
start, and a word taken while the CK_FAB link reset held the queue. Its
constraints hold the SRAM hold checks with the 10% margin that the plan
states, and every clock table fails over the insertion and skew limits.
`make signoff` builds it with the release flow, the clock mux ECO and the
power recovery. Its tree stage moves each CK_TX trunk buffer toward its
loads where that shortens its wires, which took CK_TX insertion at SS from
354.0 to 322.0 ps in FULL and from 360.1 to 327.6 ps in HALF, and skew from
75.5 to 44.7 ps (runs/release_1_5.rst, section Clock tree). A sign-off run
of its recovered database at commit 3235f18 read `SIGNOFF PASS
link_tx-power: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record` (runs/release_1_5_signoff.txt), and every own script of
`make signoff` passed. That `make signoff` (at acea8ee) ended with 2 of 26
steps failed, both on pending rows that the new layout no longer needed,
which 3235f18 removes. Its stages to placement came from the release 1.4
run's build folder.

Release 1.4 (e4e66f3) laid the same RTL out with the previous tree stage
and is not signed off: setup at SS in FULL missed by 3.9 ps at
`tx_data[17]`, the CK_TX port registers' skew by 6.7 ps at FF, and CK_TX
insertion at SS reached 354.0 and 360.1 ps (runs/release_1_4.rst).

Release 1.3 is release 1.2's routed database with 11,549 cells swapped in
place to another threshold flavour, which keeps every cell, place and wire
(run record "Power recovery"). It cuts the standard cells' leakage at SS by
44.1% and `power_mw` at TT from 170.78 to 169.95 mW, with setup at SS of
+5 ps or more at every endpoint and hold at FF better than release 1.2's.
Its sign-off configuration, signoff/link_tx_power.toml, read `SIGNOFF PASS
link_tx-power: 29 passed` in a `--record` run, with `frozen` passing and no
net rerouted or cell added, removed or moved. The run of `make signoff`
that signs it off came from the build of the release 1.2 run, with the
release and ECO stages' stamps matching, not from a fresh clone on an empty
build folder (section Release 1.3).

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
- Release 1.3 adds the power recovery on the release 1.2 database
  (runs/power_recovery.rst).
- Release 1.4 mends the RTL (runs/replay_nak_reset.rst) and lays it out
  again (runs/release_1_4.rst). It is not signed off.
- Release 1.5 lays the same RTL out with the trunk buffers of the CK_TX
  tree moved toward their loads (runs/release_1_5.rst), and is signed off.
- Release 1.6 mends the NAK queue (runs/nak_burst.rst) and lays it out
  again (runs/release_1_6.rst). It is not signed off.
- Release 1.7 closes release 1.6's misses after the route on the same
  layout (runs/release_1_7.rst), and is signed off.
- Release 1.8 mends the replay counts (runs/nak_count.rst), lays the block
  out again and swaps flip-flops in the power recovery
  (runs/release_1_8.rst), and is signed off.

## RTL freeze

The RTL was frozen at commit f34d972 (its last RTL change is ab75dbb), and
releases 1.0 to 1.3 are built from it. Release 1.4 changes it at commits
4c19458 and 3ee4310, for the failing unit benches of the run record
"Replay, NAK and reset faults", and release 1.6 at commits 43657b5 and
c6cfc9e, for those of the run record "NAK bursts at half rate", and
release 1.8 at commit 2cb3af4, for the unit bench of the run record
"Replay counts of waiting restarts". The outline stays the frozen one, and
the release 1.6 netlist fills 53.2% of its core. The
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

Figures come from release 1.3 on the build of the release 1.2 run
(runs/power_recovery.rst): from the sign-off step of its `make signoff` at
commit 7599bdf on the recovered database (runs/power_recovery_signoff.txt)
and its own scripts (runs/power_recovery_stage.txt), unless the run column
names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Payload throughput, full rate | 476 Gb/s | 476.09 Gb/s | bench `workload`, sign-off step |
| Payload throughput, half rate | 238 Gb/s | 238.04 Gb/s | bench `workload_half`, sign-off step |
| Die area, outline at RTL freeze | 39,629.0 um2 or less | 39,629 um2 (243.81 x 162.54 um) | sign-off step, goals |
| Setup at SS, routed | met | +5.1 ps FULL, +6.1 ps HALF, +8.5 ps SHIFT | sign-off step |
| Hold at FF, routed | met | +2.76 ps FULL, +2.76 ps HALF, +2.76 ps SHIFT | sign-off step |
| Slew, every pin | 320 ps or less | 312.2 ps at SS, 316.8 ps at FF | sign-off step |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 335.0 ps FULL, 340.6 ps HALF (routed, extracted) | `make power-clocks`, the same as runs/release_1_2_clocks.txt; `scripts/check_clocks.py` fails the target over this limit or the skew limit |
| CK_FAB insertion delay at SS | 350 ps or less | 196.8 ps (routed, extracted) | same table |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 58.9 ps, CK_FAB 29.6 ps (routed, extracted) | same table |
| Clock-pin slew | 60 ps or less | 49.8 ps at TT | sign-off step |
| SLVT share of cells | 32% or less | 2.6% of 54,530 cells (16.1% in release 1.2) | `scripts/slvt_share.py` |
| Standard-cell leakage at SS, release 1.3 | 30% below release 1.2 on the same build | 0.568 mW against 1.016 mW, 44.1% below (TT 49.6%, FF 49.8%) | `make eco-leakage power-leakage`, `scripts/power_compare.py` |
| Power at TT under the workload, release 1.3 | below release 1.2 on the same build | 169.95 mW against 170.78 mW | sign-off step, `make signoff` step `eco_measure` |
| Static IR drop per rail | 2.5% or less | 2.09% VDD, 2.12% VSS (14.8 mV), at 169.95 mW | sign-off step |
| Rate switch, ten under traffic | no pulse under 470 ps, 64 CK_TXH cycles | 470 ps shortest (zero delay), 21.98 cycles worst; 22.3 cycles over 16 switches in the bench | `tests/run_clock_pulse.sh` on the release RTL (commit db6db6e, runs/rate_switch.rst) and in CI on the patched RTL; bench `rate_switch`, sign-off step |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | 8.89 cycles worst | bench `nak_latency`, sign-off step |
| Skew and insertion table, FULL and HALF, one database | a table in runs/ | runs/release_1_2_clocks.txt, runs/clock_table.rst (routed, SS and FF) | `make eco-clocks` on the release 1.2 run's database, which `make power-clocks` repeats exactly on release 1.3's; `make clock-table` on the release 1.1 run's |
| Coverage of lines and branches | 90% | 99.56% of lines, 98.0% of branches | sign-off step |

Release 1.5's figures, where they differ from the table above, come from
the sign-off run at 3235f18 (runs/release_1_5_signoff.txt) and the own
scripts of the `make signoff` at acea8ee (runs/release_1_5.rst), both on
the release 1.5 run's recovered database:

| Target | Required | Release 1.5 | Met |
|---|---|---|---|
| Setup at SS, routed | met | +5.0 ps FULL (`tx_data[263]` output budget), +5.8 ps HALF, +44.8 ps SHIFT | yes |
| Hold at FF, routed | met | +1.04 ps in every mode, at a queue SRAM's read address with the 10% SRAM margin | yes |
| Slew, every pin | 320 ps or less | 307.7 ps at SS, 300.0 ps at FF | yes |
| Port register skew, CK_TX | 47.1 ps or less | 24.4 ps at SS, 18.8 ps at TT, 22.9 ps at FF | yes |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 322.0 ps FULL, 327.6 ps HALF (`make power-clocks`) | yes |
| CK_FAB insertion delay at SS | 350 ps or less | 230.4 ps | yes |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 44.7 ps, CK_FAB 36.0 ps | yes |
| Clock-pin slew | 60 ps or less | 40.9 ps at TT | yes |
| Standard-cell leakage at SS | 30% below the ECO database on the same build | 0.572 mW against 0.887 mW, 35.5% below | yes |
| Power at TT under the workload | below the ECO database on the same build | 170.53 mW against 171.08 mW | yes |
| Static IR drop per rail | 2.5% or less | 2.10% VDD, 2.28% VSS (16.0 mV) | yes |
| SLVT share of cells | 32% or less | 2.8% of 54,531 cells | yes |

## Release 1.6 targets

Release 1.6's figures come from the `make signoff` of 36f68f7 on its
recovered database (runs/release_1_6.rst) and from the sign-off run at
75fbf22 on the same database (runs/release_1_6_signoff.txt):

| Target | Required | Release 1.6 | Met |
|---|---|---|---|
| Setup at SS, routed | met | +5.01 ps worst over FULL, HALF and SHIFT | yes |
| Hold at FF, routed | met | +5.22 ps worst | yes |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 354.1 ps FULL, 356.8 ps HALF (`make power-clocks`) | no, signoff/pending |
| CK_FAB insertion delay at SS | 350 ps or less | 218.5 ps | yes |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 69.3 ps, CK_FAB 47.1 ps | yes |
| Standard-cell leakage at SS | 30% below the ECO database on the same build | 0.6313 mW against 0.8838 mW, 28.6% below | no, signoff/pending |
| Power at TT under the workload | below the ECO database on the same build | 172.36 mW against 172.71 mW | yes |
| SLVT share of cells | 32% or less | 3.5% of 58,955 cells | yes |
| Equivalence of the routed netlist | proved | outputs, clocks, resets and macro inputs proved; 166 of 8,289 register next states undecided | no, signoff/pending |
| Payload throughput, full and half rate | 476 and 238 Gb/s | 476.09 and 238.04 Gb/s | yes |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | 8.89 cycles worst (bench `nak_latency`); restart within 7 to 9 edges after 9 and 14 late copies at half rate (unit bench `nak_burst`) | yes |
| Starting utilization in the frozen outline | 52% at RTL freeze | 53.2% with the release 1.6 netlist | outline kept |

## Release 1.7 targets

Release 1.7's figures come from the `make signoff` at 129ffa8 on its
recovered database (runs/release_1_7.rst, runs/release_1_7_signoff.txt).
Rows not listed here are as release 1.6's.

| Target | Required | Release 1.7 | Met |
|---|---|---|---|
| Setup at SS, routed | met | +5.00 ps FULL (`u_fetch_gate_leaf_3/ENA`), +5.41 ps HALF, +19.94 ps SHIFT | yes |
| Hold at FF, routed | met | +3.98 ps worst, at a replay SRAM's write data | yes |
| Port register skew, CK_TX | 47.1 ps or less | 35.5 ps at SS, 28.8 ps at TT, 25.3 ps at FF | yes |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 343.1 ps FULL, 345.9 ps HALF (`make power-clocks`) | yes |
| CK_FAB insertion delay at SS | 350 ps or less | 218.5 ps | yes |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 58.3 ps, CK_FAB 47.1 ps | yes |
| Clock-pin slew | 60 ps or less | 57.9 ps at TT | yes |
| Slew, every pin | 320 ps or less | 289.6 ps at SS, 302.5 ps at FF | yes |
| Standard-cell leakage at SS | 30% below the ECO database on the same build | 0.6238 mW against 0.8851 mW, 29.5% below (TT 33.7%, FF 33.8%) | no, signoff/pending |
| Power at TT under the workload | below the ECO database on the same build | 172.34 mW against 172.71 mW | yes |
| Static IR drop per rail | 2.5% or less | 2.09% VDD, 2.21% VSS (15.5 mV) | yes |
| SLVT share of cells | 32% or less | 3.2% of 58,955 cells | yes |
| Equivalence of the routed netlist | proved | every port, output, register, clock, reset and macro input | yes |
| Coverage of lines and branches | 90% | 99.59% of lines, 97.78% of branches | yes |
| Payload throughput, full and half rate | 476 and 238 Gb/s | 476.09 and 238.04 Gb/s | yes |

## Release 1.8 targets

Release 1.8's figures come from the `make signoff` of 056c496 on its
recovered database (runs/release_1_8.rst, runs/release_1_8_signoff.txt).

| Target | Required | Release 1.8 | Met |
|---|---|---|---|
| Setup at SS, routed | met | +5.01 ps FULL, +5.25 ps HALF, +19.38 ps SHIFT | yes |
| Hold at FF, routed | met | +1.72 ps FULL and HALF (`scan_in[4]` into a scan input), +2.74 ps SHIFT | yes |
| Port register skew, CK_TX | 47.1 ps or less | 28.0 ps at SS, 22.3 ps at TT, 19.1 ps at FF | yes |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 340.5 ps FULL, 343.0 ps HALF (`make power-clocks`) | yes |
| CK_FAB insertion delay at SS | 350 ps or less | 251.0 ps | yes |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 52.4 ps, CK_FAB 60.0 ps (67.8 ps at FF) | yes |
| Clock-pin slew | 60 ps or less | 55.5 ps at TT | yes |
| Slew, every pin | 320 ps or less | 318.9 ps at SS, 286.6 ps at FF | yes |
| Standard-cell leakage at SS | 30% below the ECO database on the same build | 0.4853 mW against 0.8862 mW, 45.2% below (TT 45.7%, FF 43.8%) | yes |
| Power at TT under the workload | below the ECO database on the same build | 171.56 mW against 172.39 mW | yes |
| Static IR drop per rail | 2.5% or less | 2.09% VDD, 2.15% VSS (15.1 mV) | yes |
| SLVT share of cells | 32% or less | 3.2% of 59,293 cells | yes |
| Equivalence of the routed netlist | proved | every port, output, register, clock, reset and macro input | yes |
| Coverage of lines and branches | 90% | 99.59% of lines, 97.78% of branches | yes |
| Payload throughput, full and half rate | 476 and 238 Gb/s | 476.09 and 238.04 Gb/s | yes |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | bench `nak_latency` (sign-off step) and unit bench `nak_burst` (`make unit`) pass | yes |

In release 1.3 the worst setup endpoint at SS in FULL is a CRC register
(+5.05 ps), where the leakage round stopped at its +5 ps floor. In release
1.2 it was the `tx_data[178]` output budget (+4.6 ps), which lost about
12 ps of margin to the NAND3 at the CK_TX root, because the outputs' budget
follows the tree. The worst hold endpoint at FF is now a scan input
(+2.76 ps). In release 1.2 it was the write data of a replay SRAM
(+1.62 ps), which lost 1.0 to 1.2 ps to the ECO because the NAND3 gives
`clk_tx` slower edges (Design review, row E-11). The swaps slowed the data
side of that path.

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
| 1.3 | 7599bdf | as release 1.2 | runs/power_recovery.rst |
| 1.4, not signed off | e4e66f3 | 3ee4310 + eco/ patch | runs/release_1_4.rst |
| 1.5 | 3235f18 | 3ee4310 + eco/ patch | runs/release_1_5.rst |
| 1.6, not signed off | 75fbf22 | c6cfc9e + eco/ patch | runs/release_1_6.rst |
| 1.7 | 129ffa8 | c6cfc9e + eco/ patch | runs/release_1_7.rst |
| 1.8 | 056c496 | 2cb3af4 + eco/ patch | runs/release_1_8.rst |

## Release 1.3

Release 1.3 is commit 7599bdf. A stage on release 1.2's routed database,
`make power-recovery`, swaps cells between the R, L and SL flavours of the
kit, which share outline and pin shapes, so no cell moves and every wire
and the fill stay (run record "Power recovery"). It times each mode at SS
and FF in six sessions side by side, and judges every swap in all six. A
setup round first brings every endpoint to +5 ps at SS by swaps to faster
flavours (two cells). A leakage round then swaps cells to slower flavours
where the slack allows, and takes back any swap that brings an endpoint
under +5 ps at SS, hold at FF under release 1.2's worst, a pin over its
slew or capacitance limit, or any change of a clock arrival. Every cell
with a pin on a clock net, the drivers of the clock mux's selects and the
cells on `scan_mode` keep their flavour (Design review, rows P-1 and P-2).
The RTL, constraints and release flow are release 1.2's.

The recovered database has its own sign-off configuration,
signoff/link_tx_power.toml: the same locked limits, a `[frozen]` table
whose start is the release 1.2 database and which keeps ports, pins, pin
order, outline, placement, clock tree, logic and every routing and via
layer, and goals of 0 nets rerouted and 0 cells added, removed or moved.
Its `power_mw` bound is the release 1.2 run's 170.78 mW. Builds of one
commit part after the clock tree, so `make signoff` also measures the
release 1.2 database of the same build and holds the recovered one to it
(`scripts/power_compare.py`, review row P-3).

The stage, its final database, GDS and views were built on the build
folder of the release 1.2 run at commit c5495d5, and `signoff run
signoff/link_tx_power.toml --record` wrote the configuration's rows of
runs/signoff.csv. `make signoff` at 7599bdf then ran on the same folder.
The release and ECO stamps matched, so it built nothing before the
measurements. Its sign-off step read `SIGNOFF PASS link_tx-power: 30
passed; not applicable: antenna, rebuilt, levels, faults`, with `frozen` 24
of 24 and `record` 18 of 18 (runs/power_recovery_signoff.txt), and the
views of the recovered database passed `make views-check`.
Every own script passed (`signoff: 26 passed, 0 failed`), in 109 min in
all with the views beside the sign-off step.

| Figure, same build | Release 1.2 | Release 1.3 |
|---|---|---|
| Standard-cell leakage at SS | 1.016 mW | 0.568 mW (-44.1%) |
| Standard-cell leakage at TT | 0.149 mW | 0.075 mW (-49.6%) |
| Standard-cell leakage at FF | 0.094 mW | 0.047 mW (-49.8%) |
| `power_mw` at TT, workload | 170.78 mW | 169.95 mW |
| Combinational power at TT | 19.15 mW | 18.32 mW |
| SLVT share of cells | 16.1% | 2.6% |
| Setup at SS, FULL / HALF / SHIFT | +4.6 / +8.4 / +8.4 ps | +5.1 / +6.1 / +8.5 ps |
| Hold at FF, FULL / HALF / SHIFT | +1.62 / +1.59 / +1.59 ps | +2.76 / +2.76 / +2.76 ps |
| Worst slew, SS / FF | 307.8 / 313.7 ps | 312.2 / 316.8 ps |
| Cells swapped | | 11,549 (SL to L 2,419, SL to R 4,907, L to R 4,222, R to L 1) |

The clock table (insertion, skew and the arrival at every clock pin) and
the CK_TX phases are the same as release 1.2's on that build, because no
cell on a clock net changed.

What is closed and what is open:

- Closed: leakage at SS 44.1% below release 1.2 (30% asked), `power_mw`
  below release 1.2's, setup at SS of +5 ps or more at every endpoint in
  every mode, hold at FF better than release 1.2's, the clock table
  unchanged, the recovered database's whole sign-off run with `frozen`, its
  own scripts and its views.
- Open: no `make signoff` of one commit from a fresh clone on an empty
  build folder has run for release 1.3. The CK_TX low phase stands in
  signoff/pending as for release 1.2, and review row E-11 stays open.

## Release 1.2

Release 1.2 is commit 5be22db. It replaces the AO222 at the CK_TX root by
a NAND2 for each clock source into a NAND3, as an ECO on the release 1.1
database (document "Clock mux ECO"). The RTL,
constraints and test changes are patches in `eco/`, which `make` applies to
a copy in build/eco/src. The release 1.1 RTL, constraints and flow scripts
were unchanged up to release 1.3, so `make gds` built the release 1.1
database there, and the ECO stages start from the release database. The
same patches and stages serve the layouts of releases 1.4 and 1.5. The ECO has its own sign-off configuration,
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

To build release 1.1 alone, check out commit 1e3356b and run `make
signoff` there. From release 1.4 on `make gds` builds the layout of the
mended RTL.

## Release 1.1

Release 1.1 is commit 1e3356b, with the RTL frozen at f34d972. Its
clean-checkout `make signoff` (runs/release_1_1.rst) built every stage from
a fresh clone on an empty build folder, read `SIGNOFF PASS link_tx: 29
passed`, and passed every own script that it runs (`signoff: 6 passed, 0
failed`). A second sign-off run of its database with the release bars
(`signoff run --release`) read `SIGNOFF PASS` too. The commits after
1e3356b add the ECO and change the views check, the documents and the
records, and leave the release flow's RTL, constraints and scripts as they
are up to release 1.3, so every stage of that flow, and with it the
release database, is that of 1e3356b until commit 4c19458 changes the RTL.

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
| doc/plan.rst | the specification: data flow, units, clocks, floorplan, derived sizes and margins, power |
| doc/interface.rst | ports, registers, status word, flit format, transmission and reset behaviour |
| doc/integration.rst | notes for chip integration |
| doc/design_review.rst | review findings and the test or run that covers each |
| runs/runs.rst | the run table and, beside it, a record of each run that decided something |

## Tools

The flow needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog,
Python 3 with pytest, KLayout's Python module (`PYTHON_EXE`) for the picture,
and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/link_tx_power.toml` (release
1.3 on), `signoff run signoff/link_tx_eco.toml` (release 1.2) or `signoff run
signoff/link_tx.toml` (release 1.1) counts as signed off.
`make model` installs rumur from Debian's packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): model tests, unit benches, the bench, coverage and mutants through `signoff`, the CK_TX pulse test, the flow through global placement and repair, `signoff --early` on the placed database, the floorplan and scan rules, and the own checks below. Placement and the mutants run side by side from the start, the short steps beside them, and the steps on the placed database together; a clean clone of b478012 with an empty HOME took 23.6 min with a sign-off run beside it, and one of 0ac15f8 26.5 min on an otherwise idle machine, placement 23.8 min of it (39 min with the steps in sequence) |
| `make place` | synthesis through global placement and repair, one database per stage under `build/flow` |
| `make cts cts-report` | the clock-tree stage and the insertion and skew table for FULL and HALF at SS and FF |
| `make grt route eco final gds` | global route with repair in FULL, hold repair in SHIFT, detailed route, the ECO rounds, the final database and netlist, the GDS. The ECO rounds run one mode and corner a session: hold at FF in SHIFT, FULL and HALF, then setup (to +5 ps) and slew at SS, then slew and hold at FF in each mode, by threshold swaps that keep every wire. A round that adds, resizes or moves cells first splits the loads of nets within 75% of the slew limit, then legalizes, which takes the wires off most nets, and routes them again (56.4 min on 14 threads in the release 1.1 run; runs/release_1_1.rst). A round with nothing to repair passes its database on unchanged. `ECO=0` takes the detailed route's database instead |
| `make clocks-final` | the insertion and skew table from the final database with extracted wires, held to the limits of `flow/flow.mk` by `scripts/check_clocks.py`, as the clock tables of `make clock-table`, `make eco-clocks` and `make power-clocks` are |
| `make views views-check` | the hand-off views from the final database into build/views (GDS, database, netlists with and without supplies, SPEF for SS, TT and FF, self-contained SDC for each mode, a Liberty timing model for each mode and corner, one session each, and the LEF abstract with the free M7 tracks open), then their checks: the models against flat timing of the netlist and SPEF, the abstract's pins and free tracks, and both netlists, read back against the LEF masters, against the database's instances, connections and supply pins |
| `make rate-switch-sta clock-table output-wires` | the enable checks and CK_TX pulse widths at SS and FF in each mode, the clock table, and each output's distance to its driver and register, from a routed database (`RECORD_INPUT`), for runs/rate_switch.rst, runs/clock_table.rst and runs/output_registers.rst |
| `make eco-cells eco-layout eco-gds` | the clock mux ECO on the release database: the study of the NAND cells' sizes and flavours, the layout stage (the four cells placed with every other cell locked, and only their nets routed again), then the ECO's final database, netlist and GDS in build/eco/final |
| `make eco-src eco-synth eco-bench` | the patched copy of the sources, its synthesis (not read by sign-off), and the bench on the patched RTL through the ECO's sign-off configuration |
| `make -j4 eco-gate-study` | the CK_TX latency behind each stall gate, and the gates of `ECO_GATE_SWAPS` swapped to SLVT in memory, on the ECO database or `GATE_STUDY_INPUT` |
| `make eco-clocks eco-records eco-enable-checks eco-views` | on the ECO database: the clock table, the rate-switch and clock records, the enable checks in each mode at SS and FF, and the hand-off views with their checks, in build/eco |
| `make power-recovery power-gds` | the power recovery on the ECO database: threshold swaps in place (six timing sessions of `POWER_SESSION_CORES` threads, default 2), then the recovered final database, netlist and GDS in build/power/final |
| `make power-routed-picture` | the routed picture above, from the recovered database's GDS |
| `make power-clocks power-records power-enable-checks power-views` | the same records and views as the ECO's, on the recovered database, in build/power |
| `make eco-leakage power-leakage` | standard-cell leakage by flavour, class and unit at SS, TT and FF (`scripts/leakage.tcl`), before and after the swaps |
| `make signoff` | the release database to GDS, the ECO on it and the power recovery on that; measures the ECO database (`signoff --only power,slack`, clock table, records, leakage), runs `signoff run signoff/link_tx_power.toml` with the recovered database's views beside it, then the own checks and the before-and-after comparisons (`scripts/power_compare.py`, `scripts/power_groups.py`, `scripts/slack_histogram.py`), with one summary line |
| `make routed-picture eco-routed-picture eco-picture` | the routed pictures: release 1.1's layout (runs/routed.png) from the release flow's GDS, the layout above from the ECO's GDS, and the mux site from the ECO's GDS |
| `make scan-shift four-state slvt-share` | own checks: a shift through every scan chain of the placed netlist, a four-state simulation of each reset, the SLVT share |
| `make picture` | the placement picture above, from the placed database |
| `make model` | the Murphi protocol models (outside CI, about three minutes) |
| `bash tests/unit/rules_run.sh` | the unit benches of the replay range, the NAK crossing, the reset rules, the NAK bursts and the NAK count, with a wrong checker input each (`make unit` runs them too; `RTL=` names another copy of rtl/) |
| `sh tests/unit/run_one_vc.sh 5 8 9 12 16` | one VC alone at each `NUM_VC` in the whole-top and pipeline unit benches, for runs/one_vc_throughput.rst |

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

- Release 1.5 holds at FF by only +1.04 ps, at the read address of a
  queue SRAM with the 10% SRAM margin, and its figures at the SRAM pins
  rest on typical-only views. No `make signoff` of one commit has run for
  it from an empty build folder: its stages to placement came from the
  release 1.4 run's build.
- Release 1.3 is signed off on one build, the release 1.2 run's, and its
  RTL has the four faults that release 1.4 mends. No fresh-clone `make
  signoff` of one commit has run for release 1.3.
- The clock network keeps its flavours in the power recovery, since a swap
  there moves clock edges that no rule takes back (Design review, row P-2).
  Its SLVT cells hold 0.3028 mW of the recovered 0.4853 mW of standard-cell
  leakage at SS in release 1.8.
- The leakage round left setup at SS at +5.05 ps in FULL and +6.11 ps in
  HALF, its floor of +5 ps, against +4.6 and +8.4 ps in release 1.2, and
  the worst slew rose from 307.8 to 312.2 ps at SS and from 313.7 to
  316.8 ps at FF.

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
- Two more survive the sign-off bench from release 1.6: the test of a NAK
  against the flits already sent again in a replay, stuck at 0 and
  inverted. The sign-off bench sends no NAK during a replay at the top. The
  unit bench `nak_burst` fails on each, applied by hand to a copy of the RTL
  (runs/release_1_6.rst, Mutants), but it is not one of the sign-off
  command's benches.
- The four stall gates in `ECO_GATE_SWAPS` are named for the release 1.8
  placement and tree, and the second root buffer of `clk_tx` in the ECO's
  `frozen` exceptions (`delaybuf_17_CK_TXF`) too. A new layout needs the
  stall gate study again, and the stage stops on a name that is not a clock
  gate. `make eco-gate-study` reads the patched constraints, so it serves
  the ECO database; on the release database the study ran through the
  flow's `run` target with the release constraints (runs/release_1_8.rst).
- Hold at FF is +1.72 ps in FULL and HALF, at the scan input of
  `u_fab_ingress.wr_addr[2]` from `scan_in[4]`, whose budget counts from
  the register that `at_mean_arrival` picks. The power recovery held it to
  the ECO database's +1.81 ps in its own timing. Sign-off picks the
  reference register again on the recovered database, and why its figure
  is 0.09 ps lower was not traced.
- The worst slew at SS is 318.9 ps against the 320 ps limit.
- The project's clock table and the stall gate study read a worst hold of
  -4.4 ps at FF at `u_status_in.word[38]` (CK_FAB), where sign-off reads
  +5.22 ps on the same database (release 1.6). The cause was not traced;
  the study's hold figures were only compared with each other. On the
  release 1.8 build's release database the study read a worst hold of
  -15.54 ps at FF, which no sign-off run was held against, since sign-off
  judges the ECO and recovered databases.
- No bench drives a timer expiry, or a `REPLAY_LIMIT` count, that finds a
  restart waiting. The change that stops `NAK_REPLAYS` from counting such a
  NAK covers both, and only the NAK case is tested (unit bench
  `nak_count`).
- `CREDIT_ERRORS` counts one VC's returns that cross to CK_TX in one
  mailbox transfer as one event, as the Interface specification states.
  The bench's lower bound merges returns greedily and is not proved to be
  the least (Design review, row V-2).
- One VC alone at 9 to 16 VCs misses the requirement that throughput does
  not change with the VC count. Its 8-word partition is shorter than the
  loop from the read of a row to its rewrite, so one VC alone carries
  344.1 Gb/s, 72.3% of full rate, at `NUM_VC` 9, 12 and 16 in the whole-top
  bench (runs/one_vc_throughput.rst, `tests/unit/run_one_vc.sh`), and full
  rate at 5 and 8. Several VCs together reach full rate at any `NUM_VC` when
  the sender offers their words in turn. At 9 to 16 VCs a run of words of
  one VC moves at the rate of one VC alone.
- Under Verilator the kit's Verilog model of DFFASRHQNx1 lets the second
  stage of the rate synchronizers take the first stage's new value on the
  same edge. A bench built on the kit's cell models then starts CK_TX one
  cycle early after some resets (`reset_tx`, `acks`). The sign-off build's
  cell models do not, and in silicon the path is an ordinary hold-checked
  one.
- Scan capture is not timed. SHIFT times shift alone, and FULL and HALF
  time the paths between CK_FAB and CK_TX only as crossings, so in capture
  a flip-flop that takes data from the other side can take the value that
  the same `ck_scan` edge launches. The Interface specification (section
  Scan) lists the flip-flops that a test must mask.
- The NAK queue holds 32 NAKs, which a NAK on every CK_FAB cycle does not
  fill at either rate or through a rate switch (Plan, section NAK queue).
  It fills if CK_TX stops for about 20 ns or more outside a rate switch, and
  a NAK that then finds it full is dropped and counted in `NAK_ERRORS`. The
  rate switch gap behind that size is an estimate, and no bench stops CK_TX
  for longer than 12 ns.
- No bench sends the NAK case of the Interface specification end to end
  at the top level. The replay and reset rules are held by unit benches
  (runs/replay_nak_reset.rst), which run in Icarus only.
- The locked `power.macro_mw` is added to the macros' own Liberty power, a
  limit that may misstate the requirements; IR passes even so.
