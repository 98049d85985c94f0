Power recovery
==============

Release 1.3 is release 1.2's routed database with cells swapped in place
between the three threshold flavours of the kit (R, L and SL). The flavours
of a cell share its outline and pin shapes, so no cell moves, none is added
or removed, every wire and the fill stay, and the database needs only a new
GDS. The stage (``flow/power_recovery.tcl``, ``make power-recovery``) runs on
the ECO's final database with the ECO's constraints and writes
build/power/power_recovery.odb. ``make power-gds`` then writes its final
database, netlist and GDS in build/power/final, as for the release.

Every figure below comes from the build of the release 1.2 run
(runs/release_1_2.rst), so release 1.2 and release 1.3 are compared on the
same build. The stage, ``make power-gds``, ``make power-views`` and a
``signoff run signoff/link_tx_power.toml --record`` ran there on commit
c5495d5, and ``make signoff`` then ran on commit 7599bdf on the same build
folder (section Sign-off). Its sign-off step read ``SIGNOFF PASS
link_tx-power: 30 passed`` and every own script passed. No ``make
signoff`` of one commit from a fresh clone on an empty build folder has
run for release 1.3.

Baseline
--------

On the release 1.2 database three quarters of the standard-cell leakage at
SS sits in SLVT cells, which are 16.1% of the 54,530 cells. The clock tree's
1,188 SLVT buffers and inverters hold 0.284 mW of it, and the 7,574 SLVT
combinational cells 0.466 mW. The registers are LVT (0.192 mW). Leakage at SS
is about seven times that at TT, so at the workload's TT corner it is 0.149
mW of the block's 170.78 mW, and the macros' 121.8 mW dominate the total.

The slack can buy back most of the combinational part. In a first session
on the release 1.2 database (FULL at SS, outside ``make``), 6,498 of the
8,502 timed SLVT cells other than registers, clock cells included, had over
100 ps of setup slack through their outputs, against a period of 941 ps. The clock cells are
kept (below), so the leakage round can reach at most the combinational
0.54 mW of the 1.016 mW, 53%.

Method
------

Each mode is timed at each corner in a session of its own, as sign-off times
them: FULL, HALF and SHIFT at SS for setup and at FF for hold, six OpenROAD
sessions of two threads side by side. They share one extraction of the
routed database, which no swap changes. The stage sends every swap to all
six and reads their checks back.

These cells keep their flavour, found by the timer and the database, not by
name:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cells
     - Count
     - Reason
   * - every cell with a pin on a clock net in any mode
     - 9,102
     - a register's clock pin loads its leaf with 0.476 fF as SLVT and
       0.448 fF as RVT (SS), so a swap moves every clock edge on that leaf;
       the tree, both root muxes and the port buffers of ``ck_fab``,
       ``ck_txf``, ``ck_txh`` and ``ck_scan`` are what sign-off's
       ``clock_tree`` item holds
   * - drivers of the other inputs of the cells that pass a clock on
     - 42
     - their slew reaches the clock through arcs that case analysis holds
       (Design review, row E-11)
   * - cells on ``scan_mode`` and the buffers behind it
     - 15
     - the same, through ``u_scan_nand``

That leaves 45,371 cells eligible.

The setup round swaps the eligible cells of every path under +5 ps at SS,
in any mode, one step to a faster flavour, and repeats until no such path is
left. The leakage round then makes passes at margins of 160, 80, 40, 20, 10
and 5 ps. In each pass every eligible cell that is not yet RVT and whose
worst setup slack through its outputs, over the three modes at SS, exceeds
+5 ps by at least the margin is swapped one step slower. After a batch of
swaps each session reports:

- setup paths at SS under the floor of their endpoint, which is +5 ps, or
  the endpoint's slack after the setup round where that was less
- hold paths at FF under that mode's worst hold on the release 1.2 database
- pins over the slew or capacitance limit
- any change in the arrival of either edge, latest or earliest, at any pin
  of the clock network

For each violation, the swaps of the batch on its path's cells or on the
other loads of their outputs are taken back, half of them at a time, steps
to RVT first, and the six sessions check again until none reports a
violation. A cell taken back twice is not tried again. Every pass therefore
ends with each rule met in all six sessions.

Swaps
-----

``make power-gds`` on the build of the release 1.2 run:

::

    sessions loaded, 2.1 min
    cells kept: clock_select 42 scan_mode 15 clock 9102; eligible: 45371
    setup pass 1: 1 endpoints under 5 ps, 2 swaps
    setup pass 2: 0 endpoints under 5 ps, 0 swaps
    setup round: 2 cells swapped, 3.0 min
      _44654_ INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
      port_buffer_tx_data_178_ BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L
    leakage pass at margin 160 ps: 6915 swaps, 1 taken back, 3.4 min
    leakage pass at margin 80 ps: 6551 swaps, 787 taken back, 4.0 min
    leakage pass at margin 40 ps: 3934 swaps, 1717 taken back, 5.3 min
    leakage pass at margin 20 ps: 2521 swaps, 1448 taken back, 6.3 min
    leakage pass at margin 10 ps: 1311 swaps, 844 taken back, 7.3 min
    leakage pass at margin 5 ps: 568 swaps, 547 taken back, 8.5 min
    cells swapped: 11549, 8.6 min

The setup round's two swaps took ``tx_data[178]`` from +4.55 to +34.36 ps,
so the leakage round later swapped the port buffer back to RVT (+17.21 ps
at the end). The stage ran 48 checks in all, 41 of which found a violation
and took swaps back. A trial pass at margins of 2 and 0 ps took back every
swap it made (499 and 482), so those margins were dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - SL to L
     - SL to R
     - L to R
     - R to L
     - All
   * - cells named by synthesis
     - 2,304
     - 4,841
     - 828
     - 1
     - 7,974
   * - cells of the flow (buffers)
     - 115
     - 66
     - 2,861
     - 0
     - 3,042
   * - ``u_vc_queue``
     - 0
     - 0
     - 512
     - 0
     - 512
   * - ``u_link_reset``, ``u_fab_ingress``, ``u_cfg_regs``, ``u_tx_output``
     - 0
     - 0
     - 21
     - 0
     - 21
   * - all
     - 2,419
     - 4,907
     - 4,222
     - 1
     - 11,549

Synthesis leaves the combinational cells of the flat netlist unnamed
(``_N_``), so most swaps fall in that row, not under a unit.

Leakage
-------

Standard-cell leakage from ``make eco-leakage`` and ``make power-leakage``
(``scripts/leakage.tcl``, the kit's libraries at each corner, OpenSTA's
default pin probabilities), in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - SS 1.2
     - SS 1.3
     - TT 1.2
     - TT 1.3
     - FF 1.2
     - FF 1.3
   * - combinational SLVT
     - 0.4660
     - 0.0147
     - 0.0761
     - 0.0024
     - 0.0487
     - 0.0015
   * - combinational LVT
     - 0.0356
     - 0.0269
     - 0.0037
     - 0.0028
     - 0.0020
     - 0.0015
   * - combinational RVT
     - 0.0371
     - 0.0487
     - 0.0027
     - 0.0035
     - 0.0028
     - 0.0035
   * - clock network (kept)
     - 0.2854
     - 0.2854
     - 0.0465
     - 0.0465
     - 0.0298
     - 0.0298
   * - registers (kept)
     - 0.1921
     - 0.1921
     - 0.0199
     - 0.0199
     - 0.0109
     - 0.0109
   * - standard cells
     - 1.0161
     - 0.5677
     - 0.1490
     - 0.0751
     - 0.0942
     - 0.0472
   * - saving
     -
     - 44.1%
     -
     - 49.6%
     -
     - 49.8%

Combinational SLVT cells fell from 7,574 to 248 and the SLVT share of all
cells from 16.1% to 2.6% (``scripts/slvt_share.py``). What is left is the
clock network and the registers, 84% of the remainder at SS, which the
plan keeps.

Power at TT
-----------

From sign-off's ``power`` check under the workload's activity, release 1.2
from the release 1.2 run's sign-off step and release 1.3 from the
``--record`` run (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - clock network
     - 15.350
     - 15.350
     - 0.000
   * - registers
     - 14.525
     - 14.518
     - -0.007
   * - combinational
     - 19.149
     - 18.319
     - -0.830
   * - macros
     - 121.759
     - 121.758
     - -0.001
   * - internal
     - 97.618
     - 96.942
     - -0.676
   * - switching
     - 18.945
     - 18.866
     - -0.079
   * - leakage
     - 2.221
     - 2.138
     - -0.084
   * - ``power_mw``
     - 170.783
     - 169.946
     - -0.837

Most of the saving is internal energy, because an SLVT cell spends about
20% more per transition than its RVT twin, and the switching power falls
with the smaller input capacitance of the slower flavours. The macros carry
the specification's ``macro_mw`` on top of their Liberty power, which
sign-off's per-instance table (power/instances.tsv) leaves out, so that
table adds up to 52.0 mW less than ``power_mw``.

Timing
------

Endpoint slack from the stage's own sessions (its extraction, the ECO's
constraints), before and after (``scripts/slack_histogram.py``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Slack (ps)
     - FULL SS 1.2
     - FULL SS 1.3
     - HALF SS 1.2
     - HALF SS 1.3
     - FULL FF 1.2
     - FULL FF 1.3
   * - 0 to 5
     - 1
     - 0
     - 0
     - 0
     - 7
     - 2
   * - 5 to 10
     - 3
     - 264
     - 1
     - 11
     - 50
     - 44
   * - 10 to 20
     - 56
     - 475
     - 0
     - 55
     - 3,910
     - 3,807
   * - 20 to 50
     - 454
     - 660
     - 0
     - 97
     - 9,043
     - 8,838
   * - 50 to 100
     - 282
     - 758
     - 16
     - 61
     - 3,335
     - 3,512
   * - 100 to 200
     - 1,499
     - 1,004
     - 154
     - 181
     - 629
     - 765
   * - 200 and more
     - 15,307
     - 14,441
     - 17,431
     - 17,197
     - 525
     - 531
   * - worst
     - +4.55
     - +5.05
     - +8.36
     - +6.11
     - +1.62
     - +2.76

The FULL and HALF columns at SS are setup, the FF column hold. Each mode has
18,106 endpoints (18,087 in SHIFT), 504 to 7,518 of them untimed in that
mode. SHIFT at SS went from +8.36 to +8.52 ps. Hold at FF rose from +1.62,
+1.59 and +1.59 ps to +2.76 ps in every mode, because the slower cells lie
on the data side of the worst hold paths. The largest loss of setup slack is
221.8 ps at ``u_status_in.st_rev_credit[59]`` (240.6 to 18.8 ps), a path
with room to give.

Sign-off
--------

``signoff run signoff/link_tx_power.toml --record`` on the recovered
database, at c5495d5, read ``SIGNOFF PASS link_tx-power: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` and wrote the
configuration's rows of runs/signoff.csv (commit 7599bdf). ``make signoff``
at 7599bdf then ran on the same build folder with ``SIGNOFF_JOBS`` of 8.
The release and ECO stamps matched, so ``make gds``, ``make eco-gds`` and
``make power-gds`` took 3 to 5 s each. Its steps and times:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Time (s)
     - Result
   * - ``eco_measure``
     - 451
     - ``SIGNOFF PARTIAL``, power and slack of the release 1.2 database:
       ``power_mw`` 170.783, setup +4.555 ps, hold +1.594 ps
   * - ``eco_clock_table``, ``eco_records``, ``eco_leakage``
     - 1,844
     - clock table, CK_TX phases and leakage of the release 1.2 database
   * - ``signoff``
     - 1,869
     - ``SIGNOFF PASS link_tx-power: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``views`` (beside ``signoff``)
     - 856
     - ``make views-check`` passed (the views were built before, at
       c5495d5, in about 40 min)
   * - ``clock_table``, ``enable_checks``, ``records``
     - 2,095
     - passed
   * - ``scan_shift``, ``slvt_share``, ``four_state``, ``leakage``
     - 294
     - passed; SLVT 2.6% of 54,530 cells
   * - ``power_compare``, ``power_groups``, six ``slack_*``
     - 8
     - passed

The whole ``make signoff`` took 109 min and ended ``signoff: 26 passed, 0
failed``. The sign-off step's summary is in
runs/power_recovery_signoff.txt, and the stage's summary lines with the
``power_compare`` and ``slvt_share`` output in runs/power_recovery_stage.txt.
The layout picture of the README (runs/release_1_2_routed.png) serves
release 1.3 too, since no wire or cell place changed and the picture draws
no implant layer. ``frozen`` passed 24 of 24 items, with
``nets_rerouted``, ``cells_added``, ``cells_removed`` and ``cells_moved`` at
0 and ``cells_resized`` at 11,549, and ``record`` 18 of 18. Sign-off's slack
equals the stage's own: setup at SS +5.06, +6.11 and +8.52 ps, hold at FF
+2.76 ps in every mode. The worst slew rose from 307.8 to 312.2 ps at SS and
from 313.7 to 316.8 ps at FF (``_74786_/B``), against 320 ps. IR drop is
2.09% on VDD and 2.12% on VSS (14.8 mV), as before.

Clocks
------

``make power-clocks`` gives the same clock table as ``make eco-clocks`` on
the release 1.2 database, to 0.1 ps in every row: CK_TX 276.1 to 335.0 ps in
FULL and 281.7 to 340.6 ps in HALF at SS, skew 58.9 ps, and CK_FAB 167.2 to
196.8 ps, skew 29.6 ps. The CK_TX phases of ``make power-records`` equal
release 1.2's as well. In FULL without derate, with late edges, the low
phase is 469.99 ps at SS and 469.83 ps at FF at the mux output and 450.38
and 454.18 ps at the register pins, so the pending row on it is unchanged.
The enable checks still find exactly one setup and one hold check for each
enable in every mode. Their slack moved by 0.1 to 0.4 ps (``full_enable``
setup +8.4 to +8.5 ps at SS), because cells ahead of the selects' drivers
were swapped.

The slack columns of the clock table (+4.7 ps setup at SS in FULL and HALF)
come from a session that reads the constraints before the parasitics, so
its port budgets differ from sign-off's, whose figures stand above.

Not checked
-----------

- No ``make signoff`` of one commit from a fresh clone on an empty build
  folder has run for release 1.3. The stage ran at c5495d5 and the
  measurements and sign-off at 7599bdf, on the build of the release 1.2
  run, whose release stages came from 7e61210 and ECO stages from 5be22db.
- The stage's sessions time SS and FF only. TT is timed by sign-off alone.
- The unit table counts swaps by the name's first part, and the flat
  netlist names most combinational cells by number only.
- How far the stage's result varies between builds is not known, since it
  ran on one build.
