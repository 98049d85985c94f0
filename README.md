# link_tx

link_tx is the flit-mode link transmitter of one port of a 64-port scale-up
switch. It takes 64-byte words from the crossbar on CK_FAB into five
credit-gated virtual-channel queues, packs them into 256-byte flits with a
header, CRC-64 and FEC, keeps every data flit in a replay buffer until the
partner acknowledges it, and sends one 512-bit word per CK_TX cycle to the PHY.
It is implemented flat in ASAP7 at 1.0625 GHz with 16 SRAM macros, in three
modes (FULL, HALF, SHIFT) on one database.

![routed layout](runs/routed.png)

The picture is the routed layout of the signed-off database (fourth ECO
run on the second pass, 243.81 x 162.54 um, RTL of commit f34d972, flow of
5164f81), drawn from its GDS by `make routed-picture`: M2 grey, M3 light
blue, M4 green, M5 orange, M6 red, M7 purple, and the M8 and M9 straps as
dark outlines. The eight replay SRAMs fill the middle band and the eight
queue register files the south row. runs/placed.png is the placed design,
with the flip-flops coloured by unit.

The design is signed off. The whole run of `signoff run
signoff/link_tx.toml` on the final database of the fourth ECO run reads
`SIGNOFF PASS link_tx: 28 passed` (runs/second_pass_eco4_signoff.txt,
runs/second_pass_eco.rst), with no pending row. How it got there:

- On the second pass (runs/second_pass.rst) every check passed except hold
  in SHIFT, which one scan input missed by 9.3 ps at FF (`SIGNOFF OPEN`).
- The first ECO run on that database closed that miss but read
  `SIGNOFF FAIL`. Its rounds wrote their databases after an extraction,
  which drops the router's patches (routing, drc, lvs). Its SHIFT round's
  route, a route of every net, also took two nets of 72 and 74 loads over
  the 320 ps slew limit at FF (electrical).
- The third ECO run writes no database after an extraction. Before the
  route it splits the loads of 11 nets within 75% of the slew limit
  behind 48 buffers. It met every check, with FULL setup at +0.3 ps.
- The fourth ECO run keeps the third's routed database and swaps 15 cells
  to a faster threshold flavour, which brings FULL setup to +9.0 ps at SS,
  then times hold again at FF in every mode. It met every check.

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

Figures come from the whole sign-off run on the final database of the
fourth ECO run (`SIGNOFF PASS`, flow of commit 5164f81, RTL of f34d972,
runs/second_pass_eco4_signoff.txt) and from the own scripts on that
database, unless the run column names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Payload throughput, full rate | 476 Gb/s | 476.09 Gb/s | bench `workload`, sign-off run |
| Payload throughput, half rate | 238 Gb/s | 238.04 Gb/s | bench `workload_half`, sign-off run |
| Setup at SS, routed | met | +9.0 ps FULL, +9.0 ps HALF, +10.9 ps SHIFT | sign-off run |
| Hold at FF, routed | met | +8.4 ps FULL, +8.4 ps HALF, +8.75 ps SHIFT | sign-off run |
| Slew, every pin | 320 ps or less | 287.8 ps at SS, 272.0 ps at FF | sign-off run |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 319.8 ps FULL, 317.2 ps HALF (routed, extracted) | `make clocks-final`, runs/second_pass_eco4_clocks.txt |
| CK_FAB insertion delay at SS | 350 ps or less | 197.9 ps (routed, extracted) | same table |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 57.5 ps, CK_FAB 29.3 ps (routed, extracted) | same table |
| Clock-pin slew | 60 ps or less | 49.7 ps at TT | sign-off run |
| SLVT share of cells | 32% or less | 15.6% of 54,002 cells | `scripts/slvt_share.py` on the final database |
| Static IR drop per rail | 2.5% or less | 2.09% VDD, 2.12% VSS (14.9 mV), at 170.33 mW | sign-off run |
| Rate switch, ten under traffic | no pulse under 470 ps, 64 CK_TXH cycles | 470 ps shortest, 22.0 cycles worst | `tests/run_clock_pulse.sh`, bench `rate_switch`, commit 3000ffc |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | 9.05 cycles worst | bench `nak_latency`, commit 67de036 |
| Skew and insertion table, FULL and HALF, one database | a table in runs/ | runs/second_pass_eco4_clocks.txt (routed, SS and FF) | `make clocks-final` |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.3% of branches | sign-off run |

The setup rounds aim at +5 ps on top of the constraints' 28 ps of setup
uncertainty on CK_TXF and 5% late derate; the worst setup path at SS is
now the input `fab_in_vc[3]` in FULL and HALF.

The clock figures come from the routed database with extracted wires and
the typical-only SRAM views, so the SRAM pins' figures are estimates. The
IR figure takes the macros' Liberty power plus the locked `macro_mw` for
each (121.8 mW for the 16 macros), more than the 52 mW that the requirements
give the macros. The design is flat, so flat timing across a hierarchy does
not apply.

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
`SIGNOFF PASS` from `signoff run signoff/link_tx.toml` counts as signed off.
`make model` installs rumur from Debian's packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): model tests, unit benches, the bench, coverage and mutants through `signoff`, the CK_TX pulse test, the flow through global placement and repair, `signoff --early` on the placed database, the floorplan and scan rules, and the own checks below |
| `make place` | synthesis through global placement and repair, one database per stage under `build/flow` |
| `make cts cts-report` | the clock-tree stage and the insertion and skew table for FULL and HALF at SS and FF |
| `make grt route eco final gds` | global route with repair in FULL, hold repair in SHIFT, detailed route, the ECO rounds, the final database and netlist, the GDS. The ECO rounds run one mode and corner a session: hold at FF in SHIFT, FULL and HALF, then setup (to +5 ps) and slew at SS, then slew and hold at FF in each mode, by threshold swaps that keep every wire. A round that adds, resizes or moves cells first splits the loads of nets within 75% of the slew limit, then routes the whole design again (58.6 min on 14 threads in the third ECO run). A round with nothing to repair passes its database on unchanged. `ECO=0` takes the detailed route's database instead |
| `make clocks-final` | the insertion and skew table from the final database with extracted wires |
| `make signoff` | GDS, then `signoff run signoff/link_tx.toml` and the own checks on the final database, with one summary line |
| `make routed-picture` | the routed picture above, from the final GDS |
| `make scan-shift four-state slvt-share` | own checks: a shift through every scan chain of the placed netlist, a four-state simulation of each reset, the SLVT share |
| `make picture` | the placement picture above, from the placed database |
| `make model` | the Murphi protocol models (outside CI, about three minutes) |

A stage is redone only when the content of its inputs changes. The
thread counts (`FLOW_CORES`, default 8, and `ECO_CORES`, default 14) are
inputs too, since a route repeats exactly only at one thread count: a
`make` call with another count redoes the flow from synthesis. `build/`
holds every generated file and is not committed.

## Known weaknesses

Found in this flow by its own runs and not yet mended:

- The load split before an ECO route is judged on the routed wires that
  the route is about to replace. On the third ECO run the worst slew after
  the route was 287.8 ps at SS, under the limit; no margin is proved for
  another run.
- A hold miss that the last rounds at FF find goes to the general round,
  which routes the whole design again; no setup round follows that route.
  The fourth ECO run found none.
- The SHIFT hold stage before the detailed route (5_1_shift_hold) and the
  global-route stage read the stock sequential libraries, under which the
  registers behind a clock gate are untimed in SHIFT, and read the
  constraints before any parasitics, so the port budgets take their
  reference register from arrivals without wires. The ECO rounds do
  neither; these stages are not changed on the second pass's database,
  since a change reruns the detailed route.
- 5_3_eco_swap.tcl repeats the session set-up of 5_3_eco.tcl (libraries,
  names, extraction, constraints), so that a change to the swap rounds did
  not rerun the SHIFT round and its route.
- Any round that changes a cell costs a whole detailed route (58.6 to 77 min on 12 or 14
  threads); the router takes no partial route here.
