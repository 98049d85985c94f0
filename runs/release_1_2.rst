Release 1.2 run
===============

Release 1.2 is the clock mux ECO of the document "Clock mux ECO" on the
release 1.1 database: the AO222 at the CK_TX root is replaced by a NAND2 for
each clock source into a NAND3. ``make signoff`` builds the release 1.1
database from its unchanged RTL, constraints and flow scripts, applies the
ECO patches to a copy, runs the ECO layout stage, its final database and
GDS, the synthesis of the patched RTL, the sign-off command on the ECO
configuration (signoff/link_tx_eco.toml) and the own scripts on the ECO
database.

The run started from a fresh clone of commit 7e61210 in a folder beside the
project, with ``build/`` linked to a new empty folder, the default thread
counts (``FLOW_CORES`` 8, ``ROUTE_CORES`` 12, ``ECO_CORES`` 14,
``ECO_ROUTE_CORES`` 14) and the default ``SIGNOFF_JOBS`` of 8. Three scratch
investigations of 1 to 5 threads ran beside the release flow, one of them a
detailed route that the machine's memory limit stopped. CI runs of clean
clones, at low priority, ran beside the ECO's sign-off step and beside the
views.

The release flow built every stage in 8,613 s (2 h 24 min). The ECO layout
stage then stopped in its detailed route with DRT-1231 on
``u_flit_packer.align_word[271]``'s scan input, a net that the ECO did not
touch, and the stage's own handler of that error failed: it took the
escapes out of the pin's name, so it found no instance. The sign-off step
was stopped. Commit 5be22db mends the handler and takes the clock NDR off
the untouched nets for the ECO's detailed route (run record "Clock mux
ECO", section Nets rerouted). The clone was fast-forwarded to 5be22db and
``make signoff`` was run again on the same build folder. The release
stages' stamps matched, so ``make gds`` did nothing (4 s), and the ECO
stages, the sign-off step and the own scripts ran. No single ``make
signoff`` from a fresh clone of 5be22db on an empty build folder has run.

Release flow
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Notes
   * - synthesis
     - 3.7
     - 47,971 standard cells
   * - floorplan, macros, pins, taps, grid
     - 2.2
     - as in release 1.1
   * - global placement, scan stitch, repair
     - 17.5
     - setup +16.31 ps, hold -7.43 ps, as in release 1.1
   * - clock tree
     - 9.0
     - setup -155.0 ps before repair, -5.5 ps after, as in release 1.1
   * - global route with repair
     - 14.9
     - 576,275 um; setup -42.9 ps before repair, +4.2 ps after (release
       1.1: -47.0 and +5.1 ps); hold +12.0 ps after, 608 hold buffers
   * - SHIFT hold
     - 3.5
     - +11.6 ps after, 3 hold buffers
   * - detailed route
     - 70.6
     - violations 14,471, 1,381, 549, 8, 1, 1, 0 (65.4 min in the router)
   * - ECO rounds
     - 18.6
     - hold at FF +2.6 ps (FULL, HALF) and +2.8 ps (SHIFT), nothing
       repaired; FULL setup at SS -21.7 ps, 47 threshold swaps, +16.2 ps
   * - final database, GDS
     - 3.5
     -

The placement and clock tree repeat release 1.1's figures, and the global
route parts from it as the run record "Repeatability of the release flow"
describes. No ECO round routed again, so the flow took 2 h 24 min against
3 h 16 min in release 1.1.

ECO stages
----------

::

   fill cells removed: 51
   new cell u_tx_clock_mux.u_full_nand NAND2x1_ASAP7_75t_L at 122.958 78.840 um
   new cell u_tx_clock_mux.u_mux_nand NAND3x1_ASAP7_75t_SL at 121.446 78.570 um
   new cell u_tx_clock_mux.u_scan_nand NAND2x1_ASAP7_75t_SL at 123.390 78.840 um
   new cell u_tx_clock_mux.u_half_nand NAND2x1_ASAP7_75t_R at 123.012 78.300 um
   nets routed again: 10
   [INFO DPL-0001] Placed 55 filler instances.
   nets routed without their NDR: 115
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:42:55, elapsed time = 00:20:05, memory = 24361.82 (MB), peak = 28021.67 (MB)
   ECO wall time: 1394 s

The cells landed where they did in the first ECO run, with no other cell
moved. With the NDR off the 115 untouched clock nets the router's first
iteration found 16 violations, against 251 in the first ECO run and 256 in
the stopped attempt of this run, and met no DRT-1231. The stage took
23.2 min (20.1 min in the router), against 35.0 min in the first ECO run
and 56.4 min for the release 1.1 flow's ECO route. The final database and
GDS took 3.3 min more. The patched RTL's synthesis had been built in the
stopped attempt and was not redone.

A net-by-net comparison of the release and ECO final DEF (a scratch script,
not in the project) found 131 nets whose routing text differs, as
sign-off's count, but only 16 whose shapes differ: the ten of the change
and six other signal nets (``_01968_``, ``_01991_``, ``_16391_``,
``_43982_``, ``net3993``, ``net4009``), whose place was not checked. The other
115 are the untouched NDR clock nets. Their shapes are unchanged, and the
router wrote them back without the taper flags that the release route had
set, because their rule was off during the route.

Sign-off
--------

The sign-off step, ``signoff run signoff/link_tx_eco.toml -j 8``, read
(runs/release_1_2_signoff.txt)::

   PASS  frozen       7 of 7 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        66 of 66 items passed, 479 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS link_tx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 34.0 min. ``frozen`` found no change to ports, pins, pin order,
outline or placement, and the clock-tree changes were those that its
``except`` list names. ``goals`` counted 131 nets rerouted against the
bound of 250 (192 in the first ECO run), and ``record`` found every figure
within 2% of the first ECO run's row. The own scripts then passed
(``signoff: 10 passed, 0 failed``, 94.4 min for the second ``make
signoff`` in all).

After the run, on the same database and build, each in a folder of its own
and side by side on 6 cores each, ``signoff run signoff/link_tx_eco.toml
--release`` read ``SIGNOFF PASS link_tx-eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults`` with the release bars (34 min), and
``signoff run signoff/link_tx_eco.toml --record`` read ``SIGNOFF PASS
link_tx-eco: 29 passed`` and wrote the ECO's rows of runs/signoff.csv from
this run. The sign-off command refuses the two options together.

For the release column below, ``signoff run signoff/link_tx.toml --only
slack,electrical -j 4`` ran on the release database of this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release database of this build
     - ECO database
     - First ECO run
   * - setup at SS, FULL / HALF / SHIFT
     - +16.2 / +16.2 / +16.2 ps
     - +4.6 / +8.4 / +8.4 ps
     - +4.5 / +8.8 / +8.8 ps
   * - worst setup path
     - ``full_enable`` data check in every mode
     - ``tx_data[178]`` output budget in FULL, ``full_enable`` data check
       in HALF and SHIFT
     - the same as this run
   * - hold at FF, FULL / HALF / SHIFT
     - +2.62 / +2.56 / +2.78 ps
     - +1.62 / +1.59 / +1.59 ps
     - +0.83 / +0.80 / +0.80 ps
   * - worst slew, SS / FF
     - 307.8 / 313.7 ps
     - 307.8 / 313.7 ps
     - 299.8 / 308.9 ps
   * - clock-pin slew at TT
     -
     - 49.8 ps
     - not compared
   * - IR drop, VDD / VSS; power at TT
     -
     - 2.09% / 2.12% (14.9 mV); 170.78 mW
     - not compared
   * - placed cells, cell area
     -
     - 54,530; 8,163.3 um2
     - 54,537; 8,164.1 um2
   * - cells added, removed, resized, moved
     -
     - 4, 1, 0, 0
     - 4, 1, 0, 0
   * - nets rerouted (sign-off)
     -
     - 131
     - 192
   * - ECO layout stage
     -
     - 23.2 min
     - 35.0 min

The hold path at FF is the replay SRAM write data of the first ECO run's
trace. It loses 1.0 to 1.2 ps to the ECO here, against 0.7 to 1.3 ps
there, and ends higher because the release database of this build had
1.0 ps more margin on it.

CK_TX phases
------------

``make eco-records`` in the run gives the shortest CK_TX phases without
derate, with the late arrivals of both edges:

.. list-table:: Shortest CK_TX low phase in FULL (ps)
   :header-rows: 1

   * - Point
     - SS
     - FF
     - First ECO run, SS and FF
   * - mux output
     - 469.99
     - 469.83
     - 470.03, 469.99
   * - register clock pins
     - 450.38
     - 454.18
     - 450.48, 454.51

The mux output misses 470 ps by 0.01 ps at SS and 0.17 ps at FF, and the
register pins by 19.6 and 15.8 ps, so the pending row stays open. The high
phases at the mux output are 471.18 and 471.34 ps. In HALF every phase meets
470 ps with over 390 ps to spare.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the ECO database
   * - clock table (``make eco-clocks``), CK_TX insertion at SS, FULL / HALF
     - 276.1 to 335.0 ps / 281.7 to 340.6 ps, skew 58.9 ps
       (runs/release_1_2_clocks.txt)
   * - the same, CK_FAB at SS
     - 167.2 to 196.8 ps, skew 29.6 ps
   * - enable checks (``make eco-enable-checks``)
     - one setup and one hold check per enable in every mode at SS and FF;
       ``full_enable`` setup +8.4 ps at SS
   * - scan shift
     - 18 chains of 384 to 434 flip-flops, 7,609 in all, passes
   * - SLVT share
     - 16.1% of 54,530 cells
   * - four-state reset, patched RTL
     - passes

After the run, ``make eco-views`` built the hand-off views from its
database and ran their checks (section Views).

Views
-----

``make eco-views`` ran in the same clone and build after the sign-off
runs, in 36.5 min. ``views-check`` passed:

::

   PASS full SS: 76 figures, 0 outside 3.0 ps or missing
   PASS shift FF: 32 figures, 0 outside 3.0 ps or missing
   reserved M7 tracks checked: 1270, obstructed: 0
   LEF check passed
   pg: 174887 instances, 349774 supply pins, 0 not on their supply
   netlist for timing: every instance with signal pins, connection and port of the database

Every one of the nine models passed. The largest difference from flat
timing is 0.92 ps (hold at ``fab_in_data[511]`` in FULL at SS), and the
clock-to-output of ``tx_data[0]`` is 0.30 ps earlier in the model. The
netlist for timing has 54,546 instances.

What failed or went unchecked
-----------------------------

- The first attempt stopped in the ECO layout stage (above), so this run is
  a fresh clone of 7e61210 on an empty build folder for the release stages
  and 5be22db for the ECO stages, not one run of one commit.
- The CK_TX low phase in FULL misses 470 ps at the mux output by 0.01 ps at
  SS and 0.17 ps at FF, and at the register pins by 19.6 and 15.8 ps
  (section CK_TX phases), so the pending row stays open.
- The six signal nets that changed shape beside the ECO's own were not
  located, and their timing was taken only from sign-off.
- Hold at FF is the thinnest margin, on the replay SRAM write data below
  the NAND3 root (run record "Clock mux ECO", section Hold at the replay
  SRAM write data).
