# link_tx

link_tx is the flit-mode link transmitter of one port of a 64-port scale-up
switch. It takes 64-byte words from the crossbar on CK_FAB into five
credit-gated virtual-channel queues, packs them into 256-byte flits with a
header, CRC-64 and FEC, keeps every data flit in a replay buffer until the
partner acknowledges it, and sends one 512-bit word per CK_TX cycle to the PHY.
It is implemented flat in ASAP7 at 1.0625 GHz with 16 SRAM macros, in three
modes (FULL, HALF, SHIFT) on one database.

![placement](runs/placed.png)

The picture is the placed design of commit a972356 (243 x 162 um). Dark blocks
are the SRAMs: eight replay SRAMs in the middle band, the eight queue
register files in the south row. Colours mark the flip-flops of the packer
(blue), CRC (red), FEC (orange), replay (green), output (purple), arbiter
(cyan) and fabric ingress (yellow), and grey is everything else.

The design is not signed off. The flow ends at a clock-tree trial, no
routed database exists yet, and `signoff run signoff/link_tx.toml` has only
been run in part (`--only` and `--early`). Every open item is listed in
`signoff/pending`.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Payload throughput, full rate | 476 Gb/s | 476.09 Gb/s | bench `workload`, commit 67de036 |
| Payload throughput, half rate | 238 Gb/s | 238.04 Gb/s | bench `workload_half`, commit 67de036 |
| Setup at SS, FULL and HALF, after placement (ideal clocks) | met | +2.0 ps and +2.0 ps | `make place-report`, commit a972356 |
| Setup at SS, FULL and HALF, after the clock tree | met | -20.5 ps FULL, missed; +3.6 ps HALF | clock-tree trial with leaf-level stall gates, commit 24fa166 |
| Hold at FF, FULL, HALF, SHIFT | met | FULL -22.1 ps, missed; HALF +0.7 and SHIFT -94.0 ps in the run before | clock-tree trials, commits 24fa166 and a972356 |
| CK_TX insertion delay at SS, mux included | 350 ps or less | 333.1 ps FULL; HALF reads the same, not yet explained, so still open | clock-tree trial, commit 24fa166 |
| CK_FAB insertion delay at SS | 350 ps or less | 203.4 ps | clock-tree trial, commit 24fa166 |
| Skew per domain at SS, SRAM pins included | 80 ps or less | CK_TX 51.6 ps, CK_FAB 50.9 ps | clock-tree trial, commit 24fa166 |
| SLVT share of cells | 32% or less | 5.0% after placement, 8.2% after the clock tree | `make slvt-share` on the databases of commit a972356 |
| Static IR drop per rail | 2.5% or less | not run | |
| Rate switch, ten under traffic | no pulse under 470 ps, 64 CK_TXH cycles | 470 ps shortest, 22.0 cycles worst | `tests/run_clock_pulse.sh`, bench `rate_switch`, commit 3000ffc |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | 9.05 cycles worst | bench `nak_latency`, commit 67de036 |
| Skew and insertion table, FULL and HALF, one database | a table in runs/ | runs/cts_trial.rst (placed database, no routing yet) | clock-tree trials, commits 8124f1b, a972356 and 24fa166 |

The clock-tree figures come from a trial on the placed database and rest on
placement parasitics and the typical-only SRAM views, so they are estimates.
runs/cts_trial.rst compares the trials at `NUM_VC` = 8 and 5, and the
last one, in which the stall clock gates are cloned down to groups of about
128 flip-flops. The design is flat, so flat timing across a
hierarchy does not apply.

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
| `make ci` | the test command that CI runs (`.ci/run` calls it): model tests, unit benches, the bench and mutants through `signoff`, the CK_TX pulse test, the flow through global placement and repair, `signoff --early` on the placed database, the floorplan and scan rules, and the own checks below |
| `make place` | synthesis through global placement and repair, one database per stage under `build/flow` |
| `make cts cts-report` | the clock-tree stage and the insertion and skew table for FULL and HALF at SS and FF |
| `make scan-shift four-state slvt-share` | own checks: a shift through every scan chain of the placed netlist, a four-state simulation of each reset, the SLVT share |
| `make picture` | the placement picture above, from the placed database |
| `make model` | the Murphi protocol models (outside CI, about three minutes) |

A stage is redone only when the content of its inputs changes. `build/`
holds every generated file and is not committed.
