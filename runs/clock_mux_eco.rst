Clock mux ECO
=============

The ECO of the document "Clock mux ECO" replaces the AO222 at the CK_TX root
by three NAND2 cells and a NAND3, on the final database of release 1.1. This
record is its first run on that database. The release database was built
from a fresh clone of commit 1e3356b on an empty build folder (``make gds``,
1 h 57 min on this machine). The ECO stages then ran from the working tree of
the ECO commits, on a copy of that build, whose stage stamps matched the
release's, so nothing of the release was built again. A ``make signoff``
from a fresh clone, which builds both in one run, has not been run.

Mux cells
---------

``make eco-cells`` on the release database (extracted, no derates) ranked
the NAND pairs by the FULL and HALF distortion at the mux output. Its first
entry is the one of the earlier study on another build:

::

   full_nand2           nand3                pin   slow   fast  half_nand2           pin   slow   fast
   NAND2x1_ASAP7_75t_L  NAND3x1_ASAP7_75t_SL A    +0.01  +0.39  NAND2x1_ASAP7_75t_R  B    -2.40  -1.53

The path from the ``ck_txf`` pin to the NAND2 adds +4.68 ps at SS and
+2.59 ps at FF, mostly in the two BUFx16f root buffers. The best swap of
``clkbuf_0_ck_txf`` (BUFx3_ASAP7_75t_SL) would take 1.21 ps at SS and
0.61 ps at FF off it. It was not made, because the study predicted the mux
output at 470 ps without it.

Layout stage
------------

``make eco-layout`` ran on 14 threads, beside the clock and rate-switch
reports of the release database (2 to 8 threads).

::

   AO222 AO222x2_ASAP7_75t_SL at 121.446 78.570 um
   fill cells removed: 51
   new cell u_tx_clock_mux.u_full_nand NAND2x1_ASAP7_75t_L at 122.958 78.840 um
   new cell u_tx_clock_mux.u_mux_nand NAND3x1_ASAP7_75t_SL at 121.446 78.570 um
   new cell u_tx_clock_mux.u_scan_nand NAND2x1_ASAP7_75t_SL at 123.390 78.840 um
   new cell u_tx_clock_mux.u_half_nand NAND2x1_ASAP7_75t_R at 123.012 78.300 um
   nets routed again: 10
   [INFO DPL-0001] Placed 55 filler instances.
   [INFO DRT-0199]   Number of violations = 251.
   [INFO DRT-0199]   Number of violations = 234.
   [INFO DRT-0199]   Number of violations = 234.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:20:28, elapsed time = 00:31:44, memory = 24199.36 (MB), peak = 27785.89 (MB)
   [INFO ANT-0002] Found 0 net violations.
   ECO wall time: 2099 s

No other cell moved, and the route met no DRT-1231. The stage took 35.0 min,
32 min of it in the router, against 56.4 min for the release flow's ECO
route. The router's first two iterations visit the whole die (12.8 and
14.3 min) however few nets lack wires. The first iteration reported 251
violations, 229 of them metal spacing on M1 and M2, which the DRC report of
the stage does not locate, since it is written only at the end.

Sign-off's ``frozen`` check counts 192 nets rerouted. A comparison of the
routing in the start and final DEF that it wrote found 3 new nets and 190
changed: 7 of them the ECO's own, 120 other clock nets (clock-gate outputs
and trunks of CK_TX, CK_FAB and the gated leaf clocks, across the die) and
63 signal nets, also spread over the die. The goal allows 250. Section Nets
rerouted gives the cause.

runs/clock_mux_eco.png (``make eco-picture``) draws M2 to M9 of the ECO's
GDS over the mux site, 114 to 132 um by 72 to 86 um, with the four cells
near its centre.

Nets rerouted
-------------

A net-by-net comparison of the start and final DEF found the same 192 nets
as sign-off: the ECO's 10, 115 other clock nets that carry the clock NDR, 3
leaf clock nets and 64 signal nets. Every NDR net of the design changed, and
no other clock net but those 3 leaf clocks. The changes are small patches
at pin access, often a shift of one 36 nm track, and 11 nets differ only in
their taper flags. Every one of the 67 other nets has a changed shape within
7.2 um of a changed shape of an NDR net.

A detailed route of the unchanged release database, with the ECO's layers
and options and no change at all, found 231 violations in its first
iteration (metal spacing, 43 on M1 and 188 on M2), against the ECO's 251,
with the wire length and via count of the release route unchanged. The
router reads routed wires back without their taper, so it checks every wire
of an NDR net at double spacing and flags the pins that it had tapered
itself. Its first three iterations leave routed nets alone (251, 234, 234
violations in the ECO's log), and the fourth rips up every net in a
violation, NDR nets and neighbours alike. This reading rests on the
router's published source, which may differ from the installed build, and on
the classes and places of the violations, which the stopped run did not
write out.

A variant of the ECO stage that takes the NDR off the untouched NDR nets
for the route and puts it back afterwards counted 16 violations at 30% of
the first iteration and 23 at 70% (108 and 162 in the ECO), the ECO's counts
less the unchanged route's. It was stopped by the machine's memory limit at
75% of that iteration, beside another route, so it gave no net count. The
stage took it up after this run (run record "Release 1.2 run"), where the
route's first iteration found 16 violations and 16 nets changed shape. Its
cost is that the new wires keep only normal spacing from the untouched
clock trunks near the mux.

Enable checks
-------------

``make eco-enable-checks`` found exactly one setup and one hold check for
each enable in every mode at SS and FF, setup on the next rising edge and
hold on the launching falling edge, both against the enable's own clock.
The figures are equal in the three modes. The release column is the AO222's
data checks on the release database (``make rate-switch-sta``).

.. list-table:: Enable checks, worst of rise and fall (slack, ps)
   :header-rows: 1

   * - Check
     - Release (AO222)
     - ECO (NAND2)
   * - ``full_enable`` setup, SS
     - 14.2
     - 8.8
   * - ``full_enable`` hold, SS
     - 340.3
     - 342.7
   * - ``full_enable`` setup, FF
     - 204.6
     - 201.9
   * - ``full_enable`` hold, FF
     - 185.9
     - 186.8
   * - ``half_enable`` setup, SS
     - 474.5
     - 469.2
   * - ``half_enable`` hold, SS
     - 325.3
     - 327.5
   * - ``half_enable`` setup, FF
     - 659.0
     - 655.9
   * - ``half_enable`` hold, FF
     - 176.2
     - 177.2

CK_TX phases
------------

``make eco-records`` (``rate-switch-sta`` on the ECO database) gives the
shortest CK_TX phases in FULL, without derate, with the late arrivals of
both edges, as in the release record "Rate switch".

.. list-table:: Shortest CK_TX phase in FULL (ps), late arrivals, no derate
   :header-rows: 1

   * - Point
     - Release, SS
     - ECO, SS
     - Release, FF
     - ECO, FF
   * - mux output, high
     - 488.79
     - 471.15
     - 479.49
     - 471.19
   * - mux output, low
     - 452.39
     - 470.03
     - 461.69
     - 469.99
   * - register clock pins, low
     - 429.67
     - 450.48
     - 445.26
     - 454.51
   * - register clock pins, low, early and late with the constraints' derate
     - 372.29
     - 387.06
     - 405.03
     - 411.12

The mux output meets 470 ps at SS and misses it by 0.01 ps at FF. The
register pins gain 20.8 ps at SS and 9.3 ps at FF and stay 19.5 and 15.5 ps
short, the tree's own distortion, with the leaf buffers the largest part
(release record "Rate switch"). The rule is therefore not met at the mux
output at FF, and the pending row carries these figures. The study's
prediction for the mux output, 470.58 ps at SS, was 0.55 ps better than the
routed result, whose placed wires it did not have. In HALF every phase meets
470 ps with over 390 ps to spare.

Clock tree
----------

``make clock-table`` on both databases (extracted, SS, latest sink):

.. list-table:: Insertion at SS (ps)
   :header-rows: 1

   * - Domain
     - Release database
     - ECO database
   * - CK_TX in FULL, earliest to latest sink
     - 262.5 to 321.4
     - 274.8 to 333.6
   * - CK_TX in HALF
     - 259.6 to 318.5
     - 280.9 to 339.7
   * - CK_FAB
     - 168.6 to 197.0
     - 168.7 to 197.0

The NAND pair is 12.2 ps slower than the AO222 from ``ck_txf`` and 21.2 ps
slower from ``ck_txh``, whose NAND2 is RVT and drives the NAND3's B pin.
Skew is unchanged (58.9 and 58.8 ps), and the worst insertion, 339.7 ps in
HALF, stays within the 350 ps limit. The later CK_TX takes the same time
from the ``tx_data`` outputs, whose setup at SS falls from 20.3 to 4.5 ps in
FULL (sign-off). Hold at FF falls from 1.6 to 0.8 ps on a path inside
CK_TX, which the later root alone does not explain.

Sign-off
--------

``signoff run signoff/link_tx_eco.toml -j 12 --record`` on the ECO's final
database read (runs/clock_mux_eco_signoff.txt)::

   PASS  frozen       7 of 7 items passed, 342 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS link_tx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run before it, with no ``[frozen]`` exceptions and a goal of 40 nets,
read ``SIGNOFF FAIL`` on ``frozen`` (the AO222 removed, seven clock-tree
changes), ``goals`` (192 nets rerouted) and ``record`` (no row yet), and
passed every other check. For the release column below, ``signoff run
signoff/link_tx.toml --only slack,electrical`` ran on the release database
of the same build. Setup at SS is the ``full_enable`` data check in
both, except the ``tx_data`` output budget in FULL on the ECO database
(+4.5 ps, was +20.3 ps). Hold at FF is a path into a replay SRAM's write
data in both. The loss is traced in section Hold at the replay SRAM write
data.

The own scripts of ``make signoff`` passed on the ECO database: the scan
shift through 18 chains of 384 to 434 flip-flops (7,609 in all), the SLVT
share (16.1% of 54,537 cells), the four-state simulation of the patched RTL
and the enable checks above.

``make eco-views`` wrote the hand-off views from the ECO database, with the
patched mode files, and ``views-check`` passed: every checked figure of the
nine timing models lies within 0.92 ps of flat timing against the check's
3 ps, the abstract's 1,179 pins lie on their plan edges with 1,270 free M7
tracks unobstructed, and both netlists match the database (174,910
instances with supply pins, 54,553 for timing).

Hold at the replay SRAM write data
----------------------------------

The worst hold path at FF is the same in every mode on both databases, from
``u_fec_encoder.out_word[106]`` to ``wd_in[106]`` of the bank 0, lane 0
replay SRAM. Its launch and capture branches part at ``clk_tx``, the mux
output. Timed again one mode a session at FF, on each database's final
netlist with sign-off's FF parasitics, the path gave sign-off's slacks
exactly. The data path is unchanged to 2 fs. The common part of the two
branches moves by up to 25 ps, which clock reconvergence pessimism removal
cancels, so only the branches below ``clk_tx`` count:

.. list-table::
   :header-rows: 1

   * - Mode
     - Launch branch (early)
     - Capture branch (late)
     - Hold slack, release to ECO
   * - FULL
     - +1.65 ps
     - +2.39 ps
     - +1.58 to +0.83 ps
   * - HALF
     - +1.67 ps
     - +2.39 ps
     - +1.52 to +0.80 ps
   * - SHIFT
     - +1.09 ps
     - +2.39 ps
     - +2.11 to +0.80 ps

The rise slew at ``clk_tx`` went from 22.1 ps early and 26.8 ps late (the
AO222x2) to 30.2 and 49.1 ps (the NAND3x1), so ``delaybuf_11_CK_TXF`` on the
capture side slowed by 1.9 ps and ``clkbuf_0_clk_tx`` on the launch side by
0.8 to 1.3 ps. Two causes add up. The single-stage NAND3x1 drives two
BUFx16f inputs with slower edges than the AO222's output stage. OpenSTA
also carries the slews of ``ck_scan`` (about 100 ps) and ``scan_mode``
(about 160 ps) through ``u_scan_nand`` and the NAND3 onto ``clk_tx``,
although case analysis holds ``u_scan_nand`` at 1 in FULL and HALF and
``scan_mode`` at 1 in SHIFT. The AO222 hardly passed on such input slews.
The rerouted nets on the path changed its delay by 0.1 ps in hold's favour.

A what-if in OpenSTA sessions on the ECO database, with a copy of the mode
files, cut both arcs of
``u_scan_nand`` in FULL and HALF and its ``scan_mode`` arc in SHIFT. Hold at FF
rose to +1.33, +1.30 and +1.06 ps and setup at SS in FULL to +5.5 ps. The
CK_TX phases at the mux output stayed the same to 0.01 ps, and those at the
register pins moved by less than 0.3 ps, so the cut does not bear on the
pending row. Every enable kept exactly one setup and one hold check. The
NAND3 arcs from the held inputs still pass a slew, so ``clk_tx`` kept 42.5
ps of late rise slew. The cut was not taken into the ECO's constraints,
because the clean-checkout run of release 1.2 had started on them (review
row E-11).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release database (clean build of 1e3356b)
     - ECO database
   * - CK_TX FULL low phase, mux output, SS and FF
     - 452.39, 461.69 ps
     - 470.03, 469.99 ps
   * - CK_TX FULL low phase, register pins, SS and FF
     - 429.67, 445.26 ps
     - 450.48, 454.51 ps
   * - CK_TX insertion FULL, HALF at SS; skew
     - 321.4, 318.5 ps; 58.9 ps
     - 333.6, 339.7 ps; 58.8 ps
   * - CK_FAB insertion at SS; skew
     - 197.0 ps; 28.4 ps
     - 197.0 ps; 28.3 ps
   * - setup at SS, FULL, HALF, SHIFT
     - +14.2, +14.2, +14.2 ps
     - +4.5, +8.8, +8.8 ps
   * - hold at FF, FULL, HALF, SHIFT
     - +1.58, +1.52, +2.11 ps
     - +0.83, +0.80, +0.80 ps
   * - worst slew, SS and FF
     - 300.1, 308.9 ps
     - 299.8, 308.9 ps
   * - cells added, removed, resized, moved
     -
     - 4 NAND cells and 55 fill; the AO222 and 51 fill; none; none
   * - nets rerouted
     -
     - 10 by the stage, 192 by sign-off's count
   * - wall time of the route
     - 56.4 min, the release flow's ECO route (release 1.1 run)
     - 35.0 min for the whole stage (31.7 min in the router)

What failed or went unchecked
-----------------------------

- The CK_TX low phase at the mux output misses 470 ps at FF by 0.01 ps, and
  the register pins miss it by 19.5 ps (SS) and 15.5 ps (FF).
- The 231 violations of the unchanged route were not located.
- Hold at FF lost 0.7 to 1.3 ps below the CK_TX root. The cut of the held
  scan arcs, which gives back 0.25 to 0.5 ps of it, is not in the ECO's
  constraints (section Hold at the replay SRAM write data).
- The swap of ``clkbuf_0_ck_txf`` was tried once and not adopted (section
  Root buffer trial).
- No clean-checkout ``make signoff`` of the ECO commits ran, so release 1.2
  is not tagged.

Root buffer trial
-----------------

The layout stage takes an optional resize of a ``ck_txf`` root buffer
(``ECO_ROOT_SWAP``, empty by default). It ran once, in a scratch copy of the
same release database, with ``clkbuf_0_ck_txf`` as BUFx3_ASAP7_75t_SL, the
swap that the cell study ranks first among those that make CK_TX earlier. It
placed the same four cells, rerouted 12 nets (the ten and both nets of the
buffer), met no DRT-1231 and took 2,166 s. ``make rate-switch-sta`` in FULL
on its database gave, late arrivals without derate:

.. list-table:: Shortest CK_TX phase in FULL with the root buffer resized (ps)
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - mux output, high and low
     - 469.94, 471.24
     - 470.56, 470.61
   * - register clock pins, low
     - 451.72
     - 455.16

The swap moved the mux output past 470 ps at FF but took the high phase at
SS 0.06 ps under it, so neither database meets the rule at both corners. It
was not adopted, and no sign-off ran on it. A size between the two, or the
swap on the other root buffer, was not tried.

First trial
-----------

The layout stage was first tried on a copy of the detailed-route database
of a clean build of commit 148f019, with NAND2x2 SLVT cells, on 4 threads
beside that build's own ECO rounds. It placed the four gates with no other
cell moved, took the wires off the same ten nets, and ran the first router
iteration in 25.5 min (281 violations). The second iteration stopped at 70%
on DRT-1231 at the scan input of ``u_flit_packer.align_word[271]``, a net
the ECO did not touch. The stage now reads the failing pin from its log and
routes again, but that path did not run in the run above, which met no
DRT-1231.

Two builds of one commit do not give the same database (run record
"Repeatability of the release flow").
