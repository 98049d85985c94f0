ECO route of the changed nets only
==================================

An ECO round that adds, resizes or moves cells takes the wires off the nets
of those cells, and the detailed route routes them. On every ECO run so far
that route took as long as the detailed route of the whole design (58.6 to
77 min). In the clean-checkout run (runs/clean_checkout.rst) FULL setup at
SS read -58.6 ps after it, which 128 threshold swaps then recovered; the
global route had estimated +5.0 ps, and the figure between the detailed
route and this round was not measured. The trials below find the cause. The mend that they tried kept
the wires but stopped the router, so it is not in the flow. They ran on
copies of that run's databases, beside its later stages.

Cause
-----

The router in the installed OpenROAD keeps routed nets in its first three
iterations (rip-up mode INCR) when the database gives it nets that still
have wires. The SHIFT round of the clean-checkout run took the wires off 592
nets, but its first iteration left 14,291 violations, as many as the first
iteration of the whole detailed route (14,164), with the same spread over
rules and layers:

::

   detailed route, iteration 0      Short M2 1516  eolKeepOut M2 3243  Recheck M2 3359
   SHIFT round, iteration 0         Short M2 1475  eolKeepOut M2 3396  Recheck M2 3408

A session on the detailed route's database counted the nets with wires
after each step of the round:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets with wires (of 55,561)
   * - read_db, remove_fillers, global_route -start_incremental
     - 55,552
   * - detailed_placement
     - 55,552
   * - global_route -end_incremental
     - 19,923
   * - the same with the unchanged cells locked during detailed_placement
     - 55,552

The legalizer places every cell anew (54,007 cells in its report, all of
them moved and put back), and the incremental global route then takes the
nets of all those cells as changed and destroys their wires. A comparison
of the two databases by wire length and count found 22,191 nets with other
wires after the round. The mirroring step after the legalizer flips cells
too (21,485 in the round's log) and is left out for the same reason; it was
not tried alone.

The first suspicion, the extraction that the round ran in its own session
before the repair (an extraction drops the router's patches, see the
second pass ECO record), was not the cause: with the extraction moved to a
session of its own, the round's route began with the same violations
(2,545 at 30% of the first iteration, against 2,547), and that trial was
stopped there.

Trial with the unchanged cells locked
-------------------------------------

In the trial, 5_3_eco.tcl locked every cell that the repair left with its
master and place while the new and resized cells were legalized, unlocked
them after, and did not mirror. The extraction ran in a session of its own
(extract.tcl), whose SPEF the round read; that part stays in the flow
(eco_session.tcl, shared by the general and the swap rounds). The SHIFT
round ran on a copy of the clean-checkout run's detailed route, on 8
threads beside other jobs (load average 7 to 21).

.. list-table::
   :header-rows: 1

   * - Figure
     - SHIFT round of the clean-checkout run
     - Trial
   * - hold at FF before repair
     - -5.9 ps
     - -5.9 ps
   * - nets split, buffers
     - 13, 54
     - 13, 54
   * - hold delay cells
     - 45
     - 45
   * - cells changed, nets without wires
     - 307, 592
     - 99, 157
   * - violations after iterations 0, 1, 2
     - 14,291, 1,381, 617 (then 8, 3, 3, 0)
     - 722, 276, stopped
   * - iteration times
     - 19.4, 25.5 min and less on 14 threads
     - 37.3, 34.0 min on 8 threads
   * - result
     - routed, 0 violations, 62.5 min
     - stopped in iteration 2 after 75 min

The router stopped with

::

   [ERROR DRT-1231] Pin u_flit_packer.align_word\[271\]$_SDFF_PN0_/SI does not have access point

on a scan flop that the round had not changed, so the trial gave no routed
database. The first two iterations still visit the whole die, so each took
about as much CPU time as before (3 h 56 min and 4 h 7 min). Keeping the
unchanged wires cuts the violations that the router must repair twentyfold,
but it saves no wall time in those iterations.

The lock is taken out again (the flow legalizes and mirrors as before), so a
round still routes most nets again. The next trial destroys the wires of
the nets at each pin that DRT-1231 names, and of the cells beside every new
cell, and runs the route again.

Global route and SHIFT hold
---------------------------

The global-route stage and the SHIFT hold stage now read the ECO rounds'
libraries (the sequential libraries without the clock gates' conditional
arc, under which the registers behind a gate are untimed once ``scan_en`` is
held at 1) and read the constraints after the routes' parasitics, so that
the port budgets take their reference register from arrivals with wires.
On a copy of the clean-checkout run's clock-tree database, with the same 8
threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean-checkout run
     - Trial
   * - global route: wire length, vias
     - 575,762 um, 455,578
     - 575,762 um, 455,578
   * - setup before repair, TNS
     - -52.5 ps, -1,218.1 ps
     - -52.5 ps, -1,161.4 ps
   * - hold before repair
     - -23.0 ps
     - -19.4 ps
   * - after repair: setup, hold, delay cells
     - +5.0 ps, +11.2 ps, 623
     - +5.0 ps, +11.2 ps, 622
   * - SHIFT hold before repair, endpoints repaired
     - +2.2 ps, 21
     - +4.3 ps, 29
   * - SHIFT hold after repair
     - +12.0 ps
     - +11.6 ps

The global route itself does not change: without constraints it finds no
clock net (GRT-0019), yet its routes come out the same. The SHIFT stage
sees 8 more endpoints under its margin, the registers behind the clock
gates among them. The trial database was not routed in detail, so whether
the SHIFT round then starts with fewer misses is not measured.

Load split
----------

The split of high-fanout loads before the route (split_loads.tcl) was added
because the route of every net moved the slew of nets that the round had
not changed. It stays, since the route still replaces those wires; its
threshold (75% of the limit on the routed wires) has no margin proved by a
run. In the clean-checkout run the worst slew after the SHIFT round's route
was 287.8 ps at SS and 251.8 ps at FF, against 320 ps.
