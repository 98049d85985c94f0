# link_tx

link_tx is the flit-mode link transmitter of one port of a 64-port scale-up
switch. It takes 64-byte words from the crossbar on CK_FAB into eight
credit-gated virtual-channel queues, packs them into 256-byte flits with a
header, CRC-64 and FEC, keeps every data flit in a replay buffer until the
partner acknowledges it, and sends one 512-bit word per CK_TX cycle to the PHY.
It is implemented flat in ASAP7 at 1.0625 GHz with 16 SRAM macros, in three
modes (FULL, HALF, SHIFT) on one routed database.

The design is not signed off. The state of every target is in the table below
and every open item is listed in `signoff/pending`.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Payload throughput, full rate | 476 Gb/s | not yet measured | |
| Payload throughput, half rate | 238 Gb/s | not yet measured | |
| Setup and hold, SS, FULL and HALF | met | not yet run | |
| Hold, FF, FULL, HALF, SHIFT | met | not yet run | |
| CK_TX insertion delay, both rates | 350 ps or less | not yet run | |
| CK_FAB insertion delay | 350 ps or less | not yet run | |
| Skew per domain | 80 ps or less | not yet run | |
| SLVT share of cells | 32% or less | not yet run | |
| Static IR drop per rail | 2.5% or less | not yet run | |
| Rate switch, ten under traffic | no pulse under 470 ps, 64 CK_TXH cycles | not yet run | |
| NAK to first replayed word | 10 CK_TX cycles plus the flit in progress | not yet run | |

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: data flow, units, clocks, floorplan, derived sizes and margins |
| doc/interface.rst | ports, registers, status word, flit format, transmission and reset behaviour |
| doc/integration.rst | notes for chip integration |
| doc/design_review.rst | review findings and the test or run that covers each |
| runs/ | the run table and a record of each run that decided something |

## Tools

The flow needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/link_tx.toml` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, unit tests, the bench and mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan rules |
| `make place` | synthesis through global placement and repair |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage to GDS and the whole sign-off run (outside CI, hours) |
