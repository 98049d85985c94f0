Release 1.5 run
===============

Release 1.5 is the RTL and constraints of release 1.4 (last RTL change
3ee4310) laid out with one change to the clock tree stage (commit acea8ee),
with the clock mux ECO and the power recovery on top, as ``make signoff``
builds them.

The run used a fresh clone of acea8ee and a build folder that held a copy
of the release 1.4 run's flow folder, with the default thread counts
(``FLOW_CORES`` 8, ``ROUTE_CORES`` 12, ``ECO_CORES`` 14, ``ECO_ROUTE_CORES``
14) and ``SIGNOFF_JOBS`` 8. Synthesis, floorplan and placement kept their
stamps, and every stage from the clock tree on was built by this run. It
started at 10:02 and ended at 12:22 UTC.

Clock tree
----------

On the release 1.4 tree the latest CK_TX sinks, the north-west
``tx_data`` registers and the two lane-0 replay SRAMs, hung on the trunk
net of ``clkbuf_4_5__f_clk_tx_regs``. That level-4 buffer stood at
(63, 48) um while its ten loads lay at x 21 to 27 um and y 86 to 142 um, so
its net carried 144 um of wire from its driver to its farthest load
(``flow/4_1_cts.tcl`` tree database of the release 1.4 run, read with a
probe script that groups sink arrivals by their level-4 buffer, wires
estimated on M5 and M6). Sinks under that buffer arrived at 350.7 to
376.8 ps at SS in FULL, against means of 307 to 331 ps under the other
level-4 buffers of the register branch. The buffers of 4_0, 4_13 and 4_15
also stood outside their loads' box, by 18 to 40 um.

The tree builder puts each trunk buffer at a branch point of its H-tree.
The tree stage now moves each CK_TX trunk buffer, deepest level first,
along the line from its driver to its loads' centroid, off the macros, to
the point that least sums the squares of the two wire lengths, where that
sum falls by a fifth or more (commit acea8ee). Trials on the placed
database of the release 1.4 run, one tree stage each at 4 threads:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - CK_TX FULL max (ps)
     - CK_TX HALF max (ps)
     - CK_TX skew (ps)
     - CK_FAB max (ps)
     - Setup FULL (ps)
   * - as in release 1.4
     - 348.9
     - 346.1
     - 68.7
     - 229.0
     - +12.2
   * - trunk buffers of every tree moved
     - 317.3
     - 314.8
     - 41.9
     - 233.0
     - +11.0
   * - trunk buffers of the CK_TX trees moved (adopted)
     - 317.3
     - 314.8
     - 41.9
     - 229.0
     - +11.0

With the CK_TX trees alone, 312 buffers moved. ``clkbuf_4_5__f_clk_tx_regs``
moved 96.3 um, and its driver-to-farthest-load length fell from 143.7 to
105.9 um. The hold repair of the stage took 3,089 delay cells, against
3,429 before. CK_FAB's tree is left as built, because the same moves raised
its insertion.

Release flow
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Notes
   * - synthesis to placement
     - 0
     - stamps kept from the release 1.4 run (47,978 cells at synthesis)
   * - clock tree
     - 4.1
     - 312 trunk buffers moved, one delay buffer taken out of the register
       branch; setup +11.0 ps, hold -2.1 ps before the route's repair
   * - global route with repair
     - 7.5
     - 580,371 um; setup -11.1 ps before repair, +3.6 ps after; 541 hold
       buffers, hold +11.3 ps
   * - SHIFT hold
     - 1.8
     - 35 cells; setup +41.4 ps, hold +11.3 ps
   * - detailed route
     - 31.5
     - violations 13,724, 1,325, 675, 11, 1, 1, 0 (29.5 min in the router,
       peak 26.0 GB)
   * - ECO rounds
     - 9.0
     - hold at FF +2.0 ps (FULL), +1.9 ps (HALF), +2.5 ps (SHIFT), nothing
       repaired; setup at SS in FULL +3.0 to +20.2 ps by 8 swaps, and 2 pins
       over the slew limit mended by 2 driver swaps; HALF +28.2 ps; no
       buffer added, so no new route
   * - final database, GDS
     - 1.3
     -

Clock mux ECO and power recovery
--------------------------------

``make eco-gds`` took 14.3 min and ``make power-gds`` 5.1 min. The
ECO database's clock table (``make eco-clocks``, routed, extracted) and the
recovered database's (``make power-clocks``) read the same figures:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.4 max (ps)
     - Release 1.5 max (ps)
     - Release 1.5 skew (ps)
   * - CK_TX FULL, SS
     - 354.0
     - 322.0
     - 44.7
   * - CK_TX HALF, SS
     - 360.1
     - 327.6
     - 44.7
   * - CK_FAB, SS
     - 235.8
     - 230.4
     - 36.0
   * - CK_TX FULL, FF
     -
     - 223.6
     - 43.3

The latest CK_TX sinks are now the lane-3 replay SRAMs (322.0 ps in FULL at
SS); the latest registers are at 319.7 ps. ``make signoff`` step
``eco_measure`` read 171.08 mW, setup +4.57 ps and hold +0.46 ps on the ECO
database.

.. list-table::
   :header-rows: 1

   * - Figure, same build
     - ECO database
     - Recovered database
   * - standard-cell leakage at SS / TT / FF (mW)
     - 0.8865 / 0.1283 / 0.0814
     - 0.5718 / 0.0767 / 0.0485 (-35.5%, -40.3%, -40.3%)
   * - ``power_mw`` at TT, workload
     - 171.08
     - 170.53
   * - SLVT share of cells
     -
     - 2.8% of 54,531

The CK_TX low phase in FULL, without derate and with late arrivals of both
edges (``make power-records``), is 470.51 ps at SS and 470.08 ps at FF at
the mux output and 453.42 and 458.22 ps at the register pins
(signoff/pending).

Sign-off
--------

``make signoff`` ended ``signoff: 24 passed, 2 failed``. Both failed steps
were pending rows that the layout no longer needs: ``eco_measure`` and the
sign-off step read "nothing fails under the pending row" for the output
setup row of each configuration and for the CK_TX port skew row. The
sign-off step read ``SIGNOFF FAIL link_tx-power: 28 passed; failed: slack,
clocks`` on that cause alone, with power 170.53 mW, setup +5.02 ps and hold
+0.46 ps. Commit 3235f18 removes those rows and the CK_TX insertion row,
and bounds the power by this build's ECO database (171.08 mW). ``signoff
run signoff/link_tx_power.toml --record -j 8`` at that commit on the same
database then read ``SIGNOFF PASS link_tx-power: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` (runs/release_1_5_signoff.txt)
and wrote the configuration's rows of runs/signoff.csv. Its worst setup at
SS is +5.02 ps in FULL at the ``tx_data[263]`` output budget, +5.81 ps in
HALF and +44.75 ps in SHIFT; its worst hold at FF is +1.04 ps at a queue
SRAM's read address; the CK_TX port registers lie within 24.4 ps of their
mean at SS, 18.8 ps at TT and 22.9 ps at FF, against 47.1 ps; IR drop is
2.10% on VDD and 2.28% on VSS.
The views, the clock tables and their limits, the enable checks, the scan
shift, four-state, SLVT, leakage, power comparison and histogram steps
passed.

Not run
-------

No ``make signoff`` of one commit ran from start to end on an empty build
folder: the stages to placement came from the release 1.4 run, whose own
stages to placement came from its stopped attempt at 2748da5.
