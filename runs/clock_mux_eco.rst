Clock mux ECO, first trial
==========================

The ECO of the document "Clock mux ECO" replaces
the AO222 at the CK_TX root by three NAND2 cells and a NAND3. Its layout
stage, flow/eco_clock_mux.tcl, was tried once on a copy of the detailed-route
database (5_2_detail_route.odb) of a clean build of commit 148f019 on this
machine, since the build had not yet reached its final database. The stage
is not yet in the Makefile, and no sign-off ran on its output.

Trial
-----

The stage read the database, removed the AO222 and the fill cells within
3 um and two rows of it, created the four cells (NAND2x2 and NAND3x1, both
SLVT, a choice still to be taken from the library tables), and legalized them
with every other cell locked. No other cell moved. The wires of the ten nets
on the new cells were taken off, and the incremental global route and the
detailed route ran on 4 threads beside the build's own ECO rounds.

::

   AO222 AO222x2_ASAP7_75t_SL at 121.446 78.570 um
   fill cells removed: 51
   new cell u_tx_clock_mux.u_full_nand NAND2x2_ASAP7_75t_SL at 122.958 78.840 um
   new cell u_tx_clock_mux.u_mux_nand NAND3x1_ASAP7_75t_SL at 121.446 78.570 um
   new cell u_tx_clock_mux.u_scan_nand NAND2x2_ASAP7_75t_SL at 123.660 78.570 um
   new cell u_tx_clock_mux.u_half_nand NAND2x2_ASAP7_75t_SL at 123.012 78.300 um
   [INFO DPL-0001] Placed 54 filler instances.
   [INFO DRT-0199]   Number of violations = 281.
   [INFO DRT-0267] cpu time = 01:19:33, elapsed time = 00:25:32, memory = 22927.45 (MB), peak = 24112.31 (MB)
   [ERROR DRT-1231] Pin u_flit_packer.align_word\[271\]$_SDFF_PN0_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
   * - cells removed, added, moved
     - AO222 and 51 fill cells, 4 gates and 54 fill cells, none
   * - nets whose wires were taken off
     - 10
   * - first iteration of the detailed route
     - 25.5 min on 4 threads, 281 violations
   * - second iteration
     - stopped at 70% on DRT-1231, 233 violations

The router's first iterations visit the whole die even when ten nets lack
wires, as the earlier trial of a locked ECO round found (run record "ECO
route of the changed nets only"). It stopped on the same scan input that
stopped that trial, on a net that the ECO did not touch. The cause of the
281 violations after the first iteration, with ten nets to route, was not
read from the DRC report.

The error reaches the script as its code alone, without the pin. The stage
now reads the pin from its own log, takes that net's wires off and routes
again, up to four times. That path has not run yet.

What did not run
----------------

- The choice of the NAND cells from the library tables, and the reading of
  the distortion on the ports-to-mux path.
- The stage on the release 1.1 final database, the final database, GDS and
  views of the ECO, its sign-off configuration and ``[frozen]`` table.
- The patched RTL and constraints in ``eco/``, the enable checks by
  ``report_checks`` and the CK_TX phases on the ECO's database.

Repeatability
-------------

Two clean builds of commit 148f019 ran side by side on this machine from
fresh clones, each with the default thread counts. Their files were compared
by MD5 after each stage.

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
   * - 5_1_global_route.odb
     - no

The two clock-tree logs (1,991 lines each) differ in one line, the result
of ``optimize_mirroring``, the stage's last step:

::

   build 1  [INFO DPL-0022] HPWL after           434543.7 u
   build 2  [INFO DPL-0022] HPWL after           434543.0 u

Every slack line before it is equal. A dump of both databases found six
differences in about 54,000 instances, all orientations: five SLVT BUFx16f
delay buffers of the CK_TX tree and one register
(``u_fab_ingress.wr_data[369]``). Masters, locations and connections are
equal.

The stage was run again, twice, on the same input, in a scratch copy of the
flow at 8 threads. Both runs also stopped once before the mirroring step.

.. list-table::
   :header-rows: 1

   * - Run
     - Output MD5
     - Cells mirrored
     - HPWL after, um
   * - build 1
     - 3e900de2
     - 21,154
     - 434,543.7
   * - build 2
     - 7b4670ec
     - 21,154
     - 434,543.0
   * - stage, run a
     - 3e900de2
     - 21,154
     - 434,543.7
   * - stage, run b
     - 2b616bc0
     - 21,155
     - 434,543.8
   * - stage up to the mirroring, runs a and b
     - 7839e4e4 in both
     -
     -

The repairs and the legalization repeat. Only the mirroring, run in the
stage's own session, varies. ``optimize_mirroring`` alone, on the
legalized database read afresh, gave one result in 24 runs (5 each at 8
and 1 threads, with and without address randomization, and 4 after reading
other databases first). The cause is inferred from the tool's public source
and not shown. The candidate nets come from a hash map keyed by address and
are sorted by an unstable sort, and a flip that leaves the wire length
unchanged is kept. Where candidates tie, the outcome depends on the heap
layout that the steps before it leave.

.. list-table:: Figures of the two builds
   :header-rows: 1

   * - Figure
     - Build 1
     - Build 2
   * - placement setup, hold WNS
     - +16.31, -7.43 ps
     - the same
   * - clock tree after repair: setup, hold WNS
     - -5.5, -12.0 ps
     - the same
   * - global route wire
     - 576,333 um
     - 576,277 um
   * - global route before repair: setup WNS, TNS
     - -41.9, -757.0 ps
     - -42.8, -830.4 ps
   * - global route after repair: setup, hold WNS
     - +3.7, +12.0 ps
     - +4.1, +11.3 ps

So six flipped cells make a 0.4 to 0.9 ps spread at global route, which
then grows through the later stages. The global route stage also ends with
``optimize_mirroring``, and whether it repeats on an equal input was not
run. A fix that was not applied runs the mirroring in a session of its own
on the written database, or leaves it out (1.3% of wire length). Either
changes the release flow, so it waits for the next release of the flow.
