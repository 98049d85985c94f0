Release 1.1 run
===============

Release 1.1 is commit 1e3356b (RTL of f34d972, as in release 1.0). Its flow
differs from release 1.0 (commit b8a671d, runs/release_1_0.rst) in one rule
of the placement repair: a port whose only driver or load is a buffer or
inverter now keeps it in place of a port buffer only when that cell lies
within 10 um of the pin, so every output driven from further away gets a
BUFx4 at its pin (runs/output_registers.rst, section Port buffers at the
pins). The change
was made for the timing models of the hand-off views, which missed flat
timing on ``tx_data[0]`` by up to 5.82 ps in release 1.0.

``make signoff`` was run once from a fresh clone of 1e3356b in a folder
beside the project, with ``build/`` linked to a new empty folder, the
default thread counts (``FLOW_CORES`` 8, ``ROUTE_CORES`` 12, ``ECO_CORES``
14) and ``SIGNOFF_JOBS=12``. It built every stage from the sources, took the
ECO rounds, streamed the GDS, and ran the sign-off command and the own
scripts on that database. A CI run of a clean clone, at low priority, ran
beside the clock tree, global route and detailed route, and the views and
records of this run's database ran beside its sign-off step.

The sign-off step reads ``SIGNOFF PASS link_tx: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (runs/release_1_1_signoff.txt).
The lock check ran and passed. The own scripts passed (``signoff: 6 passed,
0 failed``). The run took 13,620 s (3 h 47 min) in all.

After the run, ``signoff run signoff/link_tx.toml --release -j 8`` on the
same database and build, with the release bars, in a folder of its own,
read ``SIGNOFF PASS link_tx: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` as well, with the same figures (28 min).

Stages
------

Wall times are from the start of the run to each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Notes
   * - synthesis
     - 3.5
     - 47,971 standard cells
   * - floorplan, macros, pins, taps, grid
     - 2.3
     - as in release 1.0
   * - global placement, scan stitch, repair
     - 14.7
     - 1,114 port buffers (597 in release 1.0); setup +16.3 ps, hold -7.4
       ps, as in release 1.0
   * - clock tree
     - 7.9
     - setup -155.0 ps before repair, -5.5 ps at the end of the stage
       (release 1.0: -120.9 and +11.7 ps); the ``tx_data`` outputs are the
       worst endpoints
   * - global route with repair
     - 14.1
     - 576,350 um; setup -47.0 ps before repair, +5.1 ps after; hold -19.3
       ps before, +12.0 ps after, 664 delay cells
   * - SHIFT hold
     - 3.0
     - hold +11.1 ps before, +11.6 ps after, 25 delay cells
   * - detailed route
     - 71.7
     - violations 14,388, 1,316, 676, 10, 0 (67.7 min in the router)
   * - ECO rounds
     - 75.9
     - below
   * - final database, GDS
     - 2.7
     -
   * - sign-off command
     - 23.1
     - ``SIGNOFF PASS``
   * - own scripts
     - 8.1
     - clock table, scan shift, SLVT share, four-state

The flow to GDS took 11,746 s (3 h 16 min), against 12,765 s in release
1.0, which had more jobs beside it.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
   * - SHIFT hold at FF
     - -3.4 ps
     - 6 nets split behind 26 buffers, 32 hold delay cells, 620 cells
       changed, 1,144 nets routed again; route 56.4 min, violations 14,638,
       1,335, 678, 7, 0
     - +9.2 ps
   * - FULL, HALF hold at FF
     - +4.6, +4.5 ps
     - none
     - unchanged
   * - FULL setup at SS
     - -16.6 ps, TNS -84.6 ps
     - 37 threshold swaps, no route
     - +12.9 ps
   * - HALF setup at SS
     - +12.9 ps
     - none
     - +12.9 ps
   * - slew and hold at FF, each mode
     - no pin over the limit, hold +4.6, +4.5, +9.2 ps
     - none
     - unchanged

The FULL and HALF hold at FF came out of the SHIFT round's route 3.4 ps
lower than in release 1.0. The rounds repair hold only below zero, so
nothing was added.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 run
     - Release 1.1 run
   * - setup at SS, FULL / HALF / SHIFT
     - +6.8 / +6.8 / +12.5 ps
     - +12.9 / +12.9 / +12.9 ps
   * - worst setup path
     - input ``fab_in_vc[2]`` to ``u_fab_ingress.fab_in_ready[1]`` in FULL
       and HALF, the clock-mux path in SHIFT
     - ``u_tx_clock_mux.u_full_sync_stage2`` to the mux's A2 pin in every
       mode
   * - output setup at SS, FULL
     - +18.1 ps
     - +16.5 ps (``tx_data[274]``)
   * - hold at FF, FULL / HALF / SHIFT
     - +8.03 / +7.98 / +8.93 ps
     - +4.58 / +4.53 / +9.19 ps
   * - slew, SS / FF
     - 287.4 / 239.7 ps
     - 277.9 / 278.1 ps
   * - clock-pin slew at TT
     - 50.7 ps
     - 50.7 ps
   * - CK_TXF port register skew at SS (limit 47.1 ps)
     - 29.9 ps
     - 26.4 ps
   * - IR drop, VDD / VSS
     - 2.09% / 2.12% (14.7 / 14.9 mV)
     - 2.09% / 2.12% (14.7 / 14.9 mV)
   * - power at TT
     - 170.33 mW
     - 170.82 mW
   * - cell area
     - 8,105.3 um2
     - 8,174.6 um2
   * - placed cells
     - 53,990
     - 54,638
   * - signal wire
     - 486,340 um
     - 487,064 um
   * - signal nets
     - 55,643
     - 56,291
   * - die area (goal at most 39,629.0 um2)
     - 39,629 um2
     - 39,629 um2
   * - coverage, lines / branches
     - 99.56% / 98.0%
     - 99.56% / 98.0%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The database has 648 more cells and 69.3 um2 more cell area than release
1.0, 517 of those cells being the added port buffers. Setup at SS is 6.1 ps higher
in FULL and HALF, because the FULL round's swaps here began from -16.6 ps
and ended at +12.9 ps. The ``tx_data`` outputs lost 1.6 ps of margin at
the pins.

The own scripts of the run:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.0 run
     - Release 1.1 run
   * - CK_TX insertion at SS, FULL / HALF (mux included)
     - 322.0 / 319.4 ps
     - 321.0 / 318.5 ps
   * - CK_TX skew at SS, SRAM pins included
     - 59.4 ps
     - 58.9 ps
   * - CK_FAB insertion and skew at SS
     - 198.6 ps, 30.2 ps
     - 206.5 ps, 41.5 ps
   * - north outputs' margin at SS, FULL / HALF
     - 18.1 / 557.5 ps
     - 16.5 / 555.9 ps
   * - SRAM clock pins against the CK_TX register mean at SS (estimates)
     - -2.9 to +35.7 ps
     - -3.9 to +33.7 ps
   * - SRAM input hold at FF (estimate)
     - +8.7 ps
     - +9.3 ps
   * - SLVT share
     - 15.6% of 53,990 cells
     - 16.0% of 54,638 cells
   * - scan shift
     - 18 chains, 384 to 434 flip-flops, 7,609 in all, passes
     - the same, passes
   * - four-state reset
     - passes
     - passes

CK_FAB skew rose by 11.3 ps, to 41.5 ps against the 80 ps limit, and its
port registers' skew at SS is 23.1 ps against 50 ps (sign-off). The clock
table is runs/release_1_1_clocks.txt, and runs/routed.png is drawn from
this run's GDS. The records made on this run's final database are
runs/clock_table.rst, runs/rate_switch.rst (routed-database sections),
runs/output_registers.rst (section Port buffers at the pins) and the views
of doc/integration.rst. ``make views views-check`` on it passed: the nine
timing models are within 0.92 ps of flat timing (0.33 ps at an output),
the abstract keeps 1,270 of 1,270 free M7 tracks open, and both netlists,
read back, match the database.
