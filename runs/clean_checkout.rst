Clean-checkout run
==================

``make signoff`` was run once from a fresh clone of commit ff4ce2c (RTL of
f34d972), with ``build/`` linked to a new empty folder and the default
thread counts (``FLOW_CORES`` 8, ``ROUTE_CORES`` 12, ``ECO_CORES`` 14) and
``SIGNOFF_JOBS=12``. It built every stage from the sources, took the ECO
rounds, streamed the GDS, and ran the sign-off command and the own scripts
on that database. The machine (15 cores, 47 GB) was new to the project, so
no stage of an earlier build was at hand. Other jobs ran beside it, at lower
priority: a CI dry run during synthesis and placement, global-route and ECO
trials of later scripts, and scripts for other records.

The sign-off step reads ``SIGNOFF PASS link_tx: 28 passed``, with no pending
row (runs/clean_checkout_signoff.txt). The lock check is not applicable in a
clone outside the project folder, which holds no lock to compare with. The
limits file of the commit is the lock's copy with the outline goal, and the
goals check passes on it.

Stages
------

Wall times are from the start of the run to each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Notes
   * - synthesis
     - 3.6
     - 47,971 standard cells
   * - floorplan, macros, pins, taps, grid
     - 2.2
     -
   * - global placement, scan stitch, repair
     - 16.0
     -
   * - clock tree
     - 7.0
     -
   * - global route with repair
     - 11.1
     - setup -52.5 ps before repair, +5.0 ps after; hold +11.2 ps, 623 delay
       cells
   * - SHIFT hold
     - 2.1
     - hold +2.2 ps before, +12.0 ps after, 21 delay cells
   * - detailed route
     - 58.0
     - violations 14,164, 1,296, 659, 9, 0 (54.6 min in the router)
   * - ECO rounds
     - 84.1
     - below
   * - final database, GDS
     - 2.7
     -
   * - sign-off command
     - 33.8
     - ``SIGNOFF PASS``
   * - own scripts
     - 9.7
     - clock table, scan shift, SLVT share, four-state

The flow to GDS took 11,202 s (3 h 7 min).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
   * - SHIFT hold at FF
     - -5.9 ps
     - 13 nets split behind 54 buffers, 45 hold delay cells, 307 cells
       changed, 592 nets without wires; route 62.5 min, violations 14,291,
       1,381, 617, 8, 3, 3, 0
     - +8.6 ps
   * - FULL, HALF hold at FF
     - +5.8 ps
     - none
     - +5.8 ps
   * - FULL setup at SS
     - -58.6 ps, TNS -1,131.8 ps
     - 128 threshold swaps, no route
     - +13.0 ps
   * - HALF setup at SS
     - +13.0 ps
     - none
     - +13.0 ps
   * - slew and hold at FF, each mode
     - no pin over the limit, hold +5.8, +5.8, +8.6 ps
     - none
     - unchanged

After the SHIFT round's route FULL setup at SS read -58.6 ps. The global
route had estimated +5.0 ps; no round timed setup between the detailed route
and the SHIFT round, so the share of each route is not known. Its first iteration found
14,291 violations, as many as the first iteration of the detailed route
(14,164), although the round had taken the wires off 592 nets only. A later
trial found the cause (runs/eco_incremental.rst): the round's detailed
placement places every cell anew, the global router then takes 35,629 nets
as changed and destroys their wires, and the route routes them again.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth ECO run
     - Clean-checkout run
   * - setup at SS, FULL / HALF / SHIFT
     - +9.0 / +9.0 / +10.9 ps
     - +13.0 / +13.0 / +13.0 ps
   * - worst setup path
     - input ``fab_in_vc[3]``
     - ``u_tx_clock_mux.u_full_sync_stage2`` to the mux's A2 pin
   * - hold at FF, FULL / HALF / SHIFT
     - +8.4 / +8.4 / +8.75 ps
     - +5.82 / +5.78 / +8.64 ps
   * - slew, SS / FF
     - 287.8 / 272.0 ps
     - 287.8 / 251.8 ps
   * - clock-pin slew at TT
     - 49.7 ps
     - 50.8 ps
   * - IR drop, VDD / VSS
     - 2.09% / 2.12%
     - 2.09% / 2.12%
   * - power at TT
     - 170.33 mW
     - 170.36 mW
   * - cell area
     - 8,106.5 um2
     - 8,107 um2
   * - signal wire
     - 486,237 um
     - 486,260 um
   * - signal nets
     -
     - 55,660
   * - die area (goal at most 39,629.0 um2)
     - 39,629 um2
     - 39,629 um2
   * - coverage, lines / branches
     - 99.56% / 97.25%
     - 99.56% / 97.25%
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The bench of ff4ce2c is that of the fourth run, so coverage and mutants
match. The bench changes after it (runs of the scan clock, ``STATUS``
through rate switches, first flit after a reset) are not in this run.

The own scripts of the run passed (``signoff: 6 passed, 0 failed``, 3 h 50
min in all):

.. list-table::
   :header-rows: 1

   * - Script
     - Fourth ECO run
     - Clean-checkout run
   * - CK_TX insertion at SS, FULL / HALF (mux included)
     - 319.8 / 317.2 ps
     - 321.6 / 319.0 ps
   * - CK_TX skew at SS, SRAM pins included
     - 57.5 ps
     - 59.2 ps
   * - CK_FAB insertion and skew at SS
     - 197.9 ps, 29.3 ps
     - 196.4 ps, 28.2 ps
   * - SRAM clock pins against the CK_TX register mean at SS (estimates)
     - -3.6 to +33.2 ps
     - -3.0 to +35.4 ps
   * - SRAM input hold at FF (estimate)
     - +9.3 ps
     - +8.3 ps
   * - SLVT share
     - 15.6% of 54,002 cells
     - 15.6% of 54,007 cells
   * - scan shift
     - 18 chains, 384 to 434 flip-flops, 7,609 in all
     - the same, passes
   * - four-state reset
     - passes
     - passes

The clock table is runs/clean_checkout_clocks.txt, and runs/routed.png is
drawn from this run's GDS.

Where the two builds part
-------------------------

The scripts of every stage up to the detailed route are the same at ff4ce2c
as at 44cf2a9, the commit of the second pass's global route, and the run
used the same thread counts. Yet the builds part at the global route at the
latest: setup before repair read -52.5 ps here and -44.4 ps on the second
pass, and the SHIFT hold stage found 21 endpoints to repair here and 22
there. The fourth run's database was built over several sessions, with
stages kept from earlier commits and an earlier machine, and its stage
databases are gone with that machine, so the stage where the two builds
part could not be found. A rerun of the global placement from this run's
floorplan database, at the same 8 threads and under another load, wrote a
database identical to the run's own byte for byte, so that stage repeats
exactly on this machine. The parting then lies in what the scripts do not
fix: the earlier machine's installation, or a stage of the fourth run's
chain that was built before a later commit and kept.

Hold at FF is 2.6 ps lower than in the fourth run and setup at SS 4 ps
higher. Both rest on the SHIFT round's route of every net and the swaps after it, so
the differences are those of another route, not of a changed script. The
fourth run's chain took 15 swaps after the third run's SHIFT route, and
this run 128 swaps after its own.
