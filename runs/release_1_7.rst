Release 1.7 run
===============

Release 1.7 is the release 1.6 layout (RTL commit c6cfc9e, release flow at
36f68f7) with three changes after the route: seven stall clock gates take
their SLVT twin in place in the clock mux ECO stage, the power recovery
halves a batch instead of taking it all back on a violation that none of its
swaps touches, and equivalence compares the layout with the netlist that it
was built from. No RTL, placement or release-flow stage changed.

The run used the clone and build folder of the release 1.6 run, with the
default thread counts and ``SIGNOFF_JOBS`` 8. The clone was fast-forwarded
from 75fbf22 to 788f226, and ``make signoff`` ran from 22:06 to 23:58 UTC.
The release flow's stamps matched, so ``make gds`` did nothing, and the run
started again at the ECO stage. It ended ``signoff: 19 passed, 6 failed``:
its sign-off step read ``SIGNOFF PASS link_tx-power: 30 passed``, and the
failed steps were ``eco_measure``, on a pending row that nothing failed
under, the two leakage steps and the three that read them (section
Leakage table). The clone was then fast-forwarded to 129ffa8, which mends both, and
``make signoff`` ran again from 23:58 UTC. Its new ``eco.mk`` changed the
stamp of the patched sources, so the power recovery ran again as well.

Equivalence
-----------

On the release 1.6 run the proof against a synthesis of the patched RTL
(``make eco-synth``) left 166 registers of the CRC-64 and FEC trees
undecided after 25 minutes. That synthesis maps the XOR trees otherwise than
the synthesis that the layout was built from: in the fan-in of
``u_crc64.lane_sum[0]`` it has 21 XOR2 and 34 XNOR2 cells, where the placed
netlist and the layout have 13 and 43. The patch changes only the CK_TX
mux cells; why ABC maps the unchanged XOR trees otherwise was not traced.
``files.synth`` now names the placed netlist
(``build/flow/results/1_2_yosys.v``). The NAND2 and NAND3 of the ECO compute
the AO222's function, so the proof covers the change, and the ``rtl`` check
compares the layout with the patched RTL. ``signoff run --only equiv`` with
that setting on the release 1.6 recovered database passed all 6 items in
33 s.

Stall gate study
----------------

``make eco-gate-study GATE_STUDY_INPUT=<release 1.6 recovered database>``
(flow/eco_gate_study.tcl, extracted parasitics, latency midway between the
early and late arrivals as the clock table takes it) lists each stall gate
with the CK_TX latency of its registers at SS. In FULL the latest sink was
``u_flit_packer.align_word[60]`` at 354.1 ps, behind
``u_align_gate_leaf_6``. Its clock passes two root buffers, the NAND2 and
NAND3 of the mux (100.7 ps of slew out of the NAND3), two trunk buffers,
three delay buffers of the tree builder's latency balancer (75.7 ps with the
5% late derate), a leaf buffer, the gate (ICGx2 RVT, 30.9 ps) and three
buffers below it. Every tree buffer on the way is already SLVT; the gates
were RVT.

.. list-table:: Gates whose registers came within 12 ps of the latest, FULL at SS
   :header-rows: 1

   * - Gate
     - Registers
     - Earliest (ps)
     - Latest (ps)
   * - ``u_align_gate_leaf_6``
     - 130
     - 346.5
     - 354.1
   * - ``u_align_gate_leaf_5``
     - 130
     - 345.9
     - 349.7
   * - ``u_align_gate_leaf_0``
     - 151
     - 343.5
     - 347.2
   * - ``u_frame_gate_leaf_2``
     - 129
     - 341.6
     - 345.7
   * - ``u_frame_gate_leaf_5``
     - 129
     - 341.3
     - 345.3
   * - ``u_frame_gate_leaf_3``
     - 129
     - 333.2
     - 344.7
   * - ``u_align_gate_leaf_3``
     - 151
     - 338.2
     - 343.4

The ungated registers end at 333.0 ps. With the seven gates swapped to
SLVT in memory, the latest sink came to 343.1 ps in FULL and 345.9 ps in
HALF (356.8 ps before), still at ``align_word[60]``. At SS in FULL 13 CK_TXF
endpoints fell under 0 (worst -5.28 ps), since the registers behind the
gates capture about 11 ps earlier; HALF kept +6.13 ps. No CK_TX endpoint fell under 0 in hold at
FF in FULL or HALF; SHIFT was not in the study. The study's timer run read a worst hold of -4.39 ps at
``u_status_in.word[38]`` (CK_FAB) at FF before and after the swap, where
sign-off read +5.22 ps on the same database, and the project's clock table
reads the same -4.4 ps. The cause of that difference was not traced, so
only the study's differences were used. The study ran on the recovered
database, whose leakage round had spent the margins down to +5 ps; on the
ECO database of this run, sign-off's setup check passed in FULL.

``ECO_GATE_SWAPS`` in flow/eco.mk names the seven gates, and the ECO stage
swaps them after its route. The twin has the same outline and pin shapes,
which the stage checks. A name that is not a clock gate stops it
(``[ERROR] no clock gate u_align_gate_leaf_99`` on a test run).

Leakage table
-------------

scripts/leakage.tcl counted every cell of the SEQ libraries as a register
and held that sum to OpenSTA's sequential group. OpenSTA leaves the
integrated clock gates out of that group. With RVT gates the two sums met
within the 0.1% tolerance; with seven SLVT gates the check failed
(``register leakage: sum over instances 0.000208537 W, design
0.000207156 W``, ``make signoff`` step ``eco_leakage``). Clock gates now
count in the clock network. On the release 1.6 recovered database the
total is unchanged (0.6313 mW at SS).

Clock tree and ECO database
---------------------------

The ECO stage routed 11 nets again (10 in release 1.6) and swapped the seven
gates. On the ECO database (``make eco-clocks``, routed, extracted) CK_TX
insertion at SS is 343.1 ps in FULL and 345.9 ps in HALF, with skew
58.3 ps, as the study gave. The SRAM clock pins lie at 295.8 to 333.0 ps,
and CK_FAB is unchanged at 218.5 ps (skew 47.1 ps). The recovered database
reads the same table. ``make signoff`` step ``eco_measure`` read 172.71 mW,
setup -2.77 ps at the ``tx_data[179]`` output budget, as in release 1.6,
and hold +0.29 ps, in SHIFT at FF at the write data of a replay SRAM fed by
a register behind ``u_frame_gate_leaf_2`` (release 1.6: +3.64 ps).

The CK_TX phases at the mux output and the register pins are those of
release 1.6 (``make power-records``): without derate and with late arrivals
of both edges, 473.59 ps low and 467.58 ps high at SS and 471.35 ps low and
469.83 ps high at FF at the mux output, and 454.48 and 457.58 ps low at the
register pins.

Power recovery
--------------

The setup round swapped 14 cells and left every endpoint at +5 ps or more.
At the 10 ps margin ``u_fetch_gate_leaf_3/ENA`` fell to +4.985 ps, 0.015 ps
under its floor, with no swap of the batch on its path or loads. The batch
gave back half of its 469 remaining swaps, then half of 234, and the
violation was gone; the pass kept 117 swaps where release 1.6 kept none. At
the 5 ps margin no such violation came, and the pass kept 369 swaps. The
round swapped 9,387 cells in all (release 1.6: 9,197).

.. list-table::
   :header-rows: 1

   * - Figure, same build
     - ECO database
     - Recovered database
   * - standard-cell leakage at SS / TT / FF (mW)
     - 0.8851 / 0.1263 / 0.0799
     - 0.6238 / 0.0838 / 0.0529 (-29.5%, -33.7%, -33.8%)
   * - ``power_mw`` at TT, workload
     - 172.71
     - 172.34
   * - SLVT share of cells
     -
     - 3.2% of 58,955

The saving at SS misses the 30% target. Of the recovered database's
0.6238 mW at SS, the SLVT clock buffers take 0.3005 mW and the LVT
flip-flops 0.2068 mW; the recovery keeps both, since a swap there moves
clock arrivals. A trial of the recovery on this run's ECO database with
further passes at margins of 3 and 2 ps and a second sweep at 5 and 2 ps
(``POWER_MARGINS``, a setting that is not in the tree) kept 24, 1, 0 and 0
more swaps, and was not adopted.

Sign-off
--------

The second ``make signoff`` (129ffa8) ran from 23:58 to 01:19 UTC and
ended ``signoff: 24 passed, 1 failed``. The power recovery gave the same
9,387 swaps and every figure above came out as in the first run. The
sign-off step read ``SIGNOFF PASS link_tx-power: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` (runs/release_1_7_signoff.txt)
in 1,026 s, equivalence in 108 s. Setup is +5.00 ps in FULL (at
``u_fetch_gate_leaf_3/ENA``), +5.41 ps in HALF and +19.94 ps in SHIFT at
SS; hold is +3.98 ps at FF, at a replay SRAM's write data, in every mode.
Port skew, clock slew (57.9 ps at TT), slew, IR (2.09% VDD, 2.21% VSS),
DRC, LVS, crossings, the bench (476.09 and 238.04 Gb/s), coverage and
mutants passed, with the same five survivors as release 1.6 (``wr_gray``,
two in the mailbox handshake and two in the replay-range check). ``eco_measure``
passed, the clock tables of both databases passed their limits, the views
check passed in every mode and corner, scan shift passed through 18 chains
(8,265 flip-flops), the SLVT share is 3.2%, and the four-state simulation
passed. The failed step is the power comparison: the leakage saving at SS
is 29.5%.

The routed picture runs/release_1_7_routed.png was drawn from this run's
recovered GDS by scripts/routed_picture.py, the command of
``make power-routed-picture``.

Not run
-------

No fresh clone on an empty build folder was built for this release: the
release flow's stages are the release 1.6 run's. ``signoff run --record``
was not run, so runs/signoff.csv keeps release 1.6's rows, which the
``record`` check held this database to and passed. The stall gate study
has no SHIFT run.
