Repeatability of the release flow
=================================

Two builds of one commit do not give the same database. The stages repeat
exactly up to the end of the clock tree's own build, and from there on every
stage that ends with ``optimize_mirroring`` (the clock-tree stage and the
global route) can flip a different cell of a tie. The flips are
orientations only, but the routes and repairs that follow see them, so the
final figures spread by a few picoseconds. This record gives where the
builds part and how far the figures spread.

Clock tree
----------

Two clean builds of commit 148f019 ran side by side from fresh clones, each
with the default thread counts. Their files were compared by MD5 after each
stage.

.. list-table::
   :header-rows: 1

   * - Stage output
     - Same in both builds
   * - 1_2_yosys.v, 2_1_floorplan to 2_5_pdn, 3_1_global_place,
       3_2_scan_stitch, 3_3_repair
     - yes
   * - 4_1_cts_tree.odb (the tree, before its timing repair)
     - yes
   * - 4_1_cts.odb (after repair_design, setup and hold repair,
       legalization and mirroring)
     - no

The two clock-tree logs differ in one line, the result of
``optimize_mirroring``, the stage's last step::

   build 1  [INFO DPL-0022] HPWL after           434543.7 u
   build 2  [INFO DPL-0022] HPWL after           434543.0 u

The databases differ in six orientations: five SLVT BUFx16f delay buffers of
the CK_TX tree and one register (``u_fab_ingress.wr_data[369]``). Two
reruns of the stage on one input repeated exactly up to the mirroring (MD5
7839e4e4 both times) and parted after it. ``optimize_mirroring`` alone, on
the legalized database read afresh, gave one result in 24 runs.

Global route
------------

The global route stage of commit 1e3356b ran five times on one input, the
clock-tree database of a clean build of 1e3356b (MD5 3156633b), at the
flow's 8 threads: twice as the release script, once as that build's own
stage, and twice as a copy of the script that writes a database after each
step.

The five logs are equal line by line, apart from times and memory, except
that one run mirrored one cell more::

   [INFO DPL-0020] Mirrored 21685 instances      (four runs)
   [INFO DPL-0020] Mirrored 21686 instances      (one run)

Every figure of the stage repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Every run
   * - setup WNS, TNS before repair
     - -41.9 ps, -757.0 ps
   * - hold WNS before repair
     - -19.0 ps
   * - setup WNS, hold WNS after repair
     - +4.2 ps, +12.0 ps
   * - wire length, overflow
     - 576,321 um, none on any layer
   * - cells added by design, setup and hold repair
     - 4, 85, 614
   * - route guides (5_1_route.guide)
     - MD5-equal

The five databases all differ by MD5. Placement, connections and the
preferred access point of every pin are equal. What differs is the
orientation of four CK_TXF delay buffers (two adjacent pairs, of which the
mirroring flips one of each, a different one from run to run), one register
in one run, and the numbering of two equivalent access patterns of some
masters. The databases written after each step are equal after pin access
and after the global route. The pattern numbers part after the design
repair's incremental route, and the orientations part at
``optimize_mirroring``. Run alone in a new session, three times on each of
two inputs, ``optimize_mirroring`` repeated exactly, so its tie-break depends
on the state that the earlier steps leave in the session. That state was not
traced further.

Spread of the figures
---------------------

The project's clean-checkout runs of the release flow are the release 1.1
run (commit 1e3356b, runs/release_1_1.rst) and a ``make signoff`` of commit
148f019 on another machine with the default thread counts and
``SIGNOFF_JOBS=12``. Both read ``SIGNOFF PASS link_tx: 29 passed``, and the
flow files of the two commits are the same. A third build of 1e3356b, from
a fresh clone on an empty build folder (``make gds``), is the start of the
clock mux ECO (run record "Clock mux ECO"). The release stages of the
release 1.2 run are a fourth build, from a fresh clone of 7e61210, whose
release flow files are those of 1e3356b (run record "Release 1.2 run"). Of
the third and fourth builds only the timing and electrical checks were run
with the release configuration (``signoff run signoff/link_tx.toml --only
slack,electrical``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run
     - 148f019 run
     - Third build of 1e3356b
     - Release 1.2 run
   * - placement setup, hold WNS
     - +16.31, -7.43 ps
     - the same
     - not read
     - +16.31, -7.43 ps
   * - clock tree setup before, after repair
     - -155.0, -5.5 ps
     - the same
     - not read
     - -155.0, -5.5 ps
   * - global route setup before, after repair
     - -47.0, +5.1 ps
     - -42.9, +4.2 ps
     - -41.9, +4.2 ps
     - -42.9, +4.2 ps
   * - global route wire
     - 576,350 um
     - 576,273 um
     - 576,321 um
     - 576,275 um
   * - setup at SS, every mode
     - +12.9 ps
     - +13.75 ps
     - +14.2 ps
     - +16.2 ps
   * - hold at FF, FULL, HALF, SHIFT
     - +4.58, +4.53, +9.19 ps
     - +9.30 ps in every mode
     - +1.58, +1.52, +2.11 ps
     - +2.62, +2.56, +2.78 ps
   * - worst slew, SS and FF
     - 277.9, 278.1 ps
     - not recorded
     - 300.1, 308.9 ps
     - 307.8, 313.7 ps
   * - IR drop, worst rail
     - 2.12% at 170.82 mW
     - 2.12% (14.85 mV) at 170.81 mW
     - not run
     - not run
   * - cells
     - 54,638
     - 54,637
     - not read
     - not read
   * - CK_TX insertion FULL, HALF at SS; skew
     - 321.0, 318.5 ps; 58.9 ps
     - 323.3, 318.8 ps; 59.6 ps
     - 321.4, 318.5 ps; 58.9 ps
     - not run
   * - CK_FAB insertion at SS; skew
     - 206.5 ps; 41.5 ps
     - 197.0 ps; 28.9 ps
     - 197.0 ps; 28.4 ps
     - not run
   * - SLVT share
     - 16.0%
     - 16.0%
     - not read
     - not read
   * - flow to GDS
     - 11,746 s
     - 15,884 s
     - about 7,100 s on a faster machine
     - 8,613 s

Setup at SS spreads by 3.3 ps and hold at FF by 7.8 ps, and the worst slew
by 36 ps, over the four builds. The hold margin is the route's, not the
design's: the ECO rounds repair hold only where it is negative, so a build
keeps whatever small positive margin its route left. In the 148f019 run the
FULL hold round found -3.8 ps after the route, added 28 hold buffers and
routed again, and ended at +9.30 ps. The third build's rounds found +1.6 ps
and the fourth's +2.6 ps, and neither repaired anything.

ECO database
------------

Two builds have an ECO database: the release 1.2 run (run record "Release
1.2 run") and a clean-checkout ``make signoff`` of commit 7018c12 on another
machine of the same kind. That run started from a fresh clone on an empty
build folder, with the default thread counts and ``SIGNOFF_JOBS=12``. Its
logs are not in this repository, and only its figures are recorded here.
Commit 7018c12 has the flow and ECO stages of release 1.2, so the run built
release 1.2 in one ``make signoff`` of one commit, where the release 1.2 run
took its release stages from 7e61210 and its ECO stages from 5be22db.

Its release flow built in 9,018 s. The global route matched the release 1.1
run's (-47.0 ps before repair), and the SHIFT hold round added 26 hold
buffers and routed the design again, where the ECO rounds of the release
1.2 run repaired no hold. No sign-off figures of its release database are
recorded, so it is not a column of the table above. The sign-off step on
the ECO database read::

   SIGNOFF PASS link_tx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``frozen`` 7 of 7 and ``record`` 18 of 18 items passed. The own scripts
passed (``signoff: 10 passed, 0 failed``), and the whole ``make signoff``
took 247 min.

.. list-table:: ECO database of the two builds
   :header-rows: 1

   * - Figure
     - Release 1.2 run
     - 7018c12 run
   * - setup at SS, FULL / HALF / SHIFT
     - +4.6 / +8.4 / +8.4 ps
     - +0.87 / +10.9 / +10.9 ps
   * - worst setup path in FULL
     - ``tx_data[178]`` output budget
     - ``tx_data[274]`` output budget
   * - ``full_enable`` setup at SS
     - +8.4 ps
     - +10.9 ps
   * - hold at FF, FULL / HALF / SHIFT
     - +1.62 / +1.59 / +1.59 ps
     - +6.00 / +5.97 / +7.86 ps
   * - nets rerouted (sign-off)
     - 131
     - 126
   * - placed cells; SLVT share
     - 54,530; 16.1%
     - 54,667; 16.0%
   * - ``power_mw`` at TT
     - 170.78
     - 170.82 (clock network 15.4, registers 14.5, combinational 19.2,
       macros 121.8)
   * - IR drop, worst rail
     - 2.12%
     - 2.12%
   * - CK_TX insertion at SS, FULL; latest in HALF; skew
     - 276.1 to 335.0 ps; 340.6 ps; 58.9 ps
     - 274.4 to 333.4 ps; 340.3 ps; 59.0 ps
   * - CK_FAB insertion at SS; skew
     - 167.2 to 196.8 ps; 29.6 ps
     - 165.4 to 207.2 ps; 41.8 ps
   * - CK_TX low phase in FULL, mux output, SS / FF
     - 469.99 / 469.83 ps
     - 470.02 / 470.02 ps
   * - CK_TX low phase in FULL, register clock pins, SS / FF
     - 450.38 / 454.18 ps
     - 450.25 / 454.86 ps
   * - release flow to GDS
     - 8,613 s
     - 9,018 s

Setup at SS in FULL spreads from +0.87 to +4.6 ps between the two builds,
and in HALF and SHIFT by 2.5 ps. Hold at FF spreads by 4.4 ps in FULL and
HALF and 6.3 ps in SHIFT, and is higher in the build whose hold round
repaired and routed again, as in the 148f019 run of the release flow. The
CK_TX low phase, without derate and with the late arrivals of both edges,
lies on either side of 470 ps at the mux output (469.83 to 470.02 ps) and
stays 15 to 20 ps short at the register pins in both builds. The CK_FAB
figures of the 7018c12 run are close to the release 1.1 run's (206.5 ps,
skew 41.5 ps), whose global route it matched.

Not run
-------

A flow that repeats exactly needs the mirroring in a session of its own on
the written database, or no mirroring (1.3% of wire length). Either changes
the release flow, whose database the clock mux ECO starts from, so neither
is applied. Timing after the detailed route was not compared between runs
on one global-route input.
