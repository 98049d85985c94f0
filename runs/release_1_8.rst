Release 1.8 run
===============

Release 1.8 lays out the RTL of commit 2cb3af4, which stops ``NAK_REPLAYS``,
``TIMER_REPLAYS`` and the replays-in-a-row count from counting an event
that finds a restart waiting (run record "Replay counts of waiting
restarts"). The run also brings two changes after the route: the power
recovery swaps flip-flops as well, and the clock mux ECO takes the SLVT
NAND2 for HALF. The stall gates of the ECO stage were chosen again for
this layout.

The run started from a fresh clone of 2cb3af4 on an empty build folder,
with the default thread counts and ``SIGNOFF_JOBS`` 8. ``make gds`` built
the release database from 02:42 to 04:00 UTC. The clone was then
fast-forwarded to 8b97ae5, which names the stall gates of this layout, and
``make signoff`` ran from 04:15 UTC. It was stopped at 04:45, after the
ECO database read CK_TX insertion at SS of 350.1 ps in HALF (section Clock
mux ECO). The clone was fast-forwarded to 92d72f2, and ``make signoff`` ran
again from 04:47 UTC. It was stopped at 05:33 in its sign-off step, after
the power recovery had kept only 2,097 swaps (section Power recovery). The
clone was fast-forwarded to 056c496, and the last ``make signoff`` ran from
05:33 UTC. The power recovery of that commit ran beside it, by ``make
power-recovery`` from 05:36 to 05:43, so its ``power_gds`` step found the
stage done. The release flow's and the ECO
stage's stamps matched each time they were not changed, so each run started
again where its commit differed. b810486, which removes a pending row that
the ECO database no longer needs, and 2cfe53d, which names the new routed
picture, came into the clone during the second run.

Stall gate study
----------------

The stall gate study (flow/eco_gate_study.tcl) ran on the release database,
with the release constraints, in FULL and HALF at SS and FF. The ungated
CK_TX registers end at 311.6 ps at SS in FULL, behind the AO222.

.. list-table:: Gates whose registers came within 12 ps of the latest, FULL at SS
   :header-rows: 1

   * - Gate
     - Registers
     - Earliest (ps)
     - Latest (ps)
   * - ``u_align_gate_leaf_8``
     - 146
     - 330.3
     - 338.5
   * - ``u_align_gate_leaf_6``
     - 146
     - 332.3
     - 335.6
   * - ``u_fetch_gate_leaf_5``
     - 132
     - 326.6
     - 334.8
   * - ``u_align_gate_leaf_4``
     - 130
     - 323.5
     - 327.4

HALF gives the same four gates (338.9 ps latest). With them swapped to SLVT
in memory, the latest sink came to 327.7 ps in FULL and 328.1 ps in HALF, at
``u_flit_packer.previous_word[336]``, and no CK_TX endpoint fell under 0 in
setup at SS or hold at FF. ``ECO_GATE_SWAPS`` names these four gates
(8b97ae5).

Clock mux ECO
-------------

In the first ``make signoff`` the ECO database read CK_TX insertion at SS
of 340.6 ps in FULL and 350.1 ps in HALF (``make eco-clocks``):

.. code-block:: text

   clock limits: FAIL: CK_TX insertion in HALF at SS is 350.1 ps from ck_txh, over the 350 ps limit

Before the ECO the two rates differed by 0.4 ps. The NAND pair adds more in
HALF, because the HALF NAND2 was the RVT cell that balances the phases best
and ``ck_txh`` takes the NAND3's B pin. The mux cell study on this build's
release database (flow/eco_mux_cells.tcl, HALF at SS, pin B, NAND3x1 SLVT)
puts the mux output's rise at 113.58 ps with the RVT NAND2, 109.63 ps with
the LVT one and 107.31 ps with the SLVT one. HALF has 941 ps phases, so the
balance is not needed there, and 92d72f2 gives the HALF NAND2 its SLVT
flavour. The second run read 340.6 ps in FULL and 343.1 ps in HALF, skew
52.4 ps in both, and CK_FAB 251.2 ps with skew 60.1 ps. The ECO stage routed
10 nets again and swapped the four gates.

``make signoff`` step ``eco_measure`` read 172.39 mW, setup +6.32 ps and hold
+1.06 ps on the ECO database, so the pending row for its output setup
had nothing under it and failed as stale. b810486 removes it.

Power recovery
--------------

Flip-flops now take part in the leakage round (c632ce4). A flip-flop's
flavour sets its clock pin's load, so the recovery holds every clock arrival
within 1 ps of the ECO database, and a setup or hold violation names the
cells on its launching and capturing clock pins' nets as candidates. On the
release 1.7 build, before this run, the stage swapped 15,756 cells, the
standard-cell leakage at SS fell to 0.4930 mW (0.6238 mW with the previous
stage, against 0.8851 mW on the ECO database), and sign-off's ``frozen``,
``equiv``, ``slack``, ``electrical``, ``power``, ``ir`` and ``clocks`` passed
on the result, with setup +5.02 ps, hold +9.00 ps and 171.9 mW. In a
worker session on that build's ECO database, 40 flip-flops swapped to RVT
moved clock pins by at most 0.0395 ps. The arrival check reported 125 pins
at a bound of 0.01 ps, each naming the cells of its leaf net, and none at
1 ps.

The first recovery on this build, at 92d72f2, kept only 2,097 swaps. At
every margin a hold path at its floor failed with no swapped cell on it:

.. code-block:: text

   margin 5: full_fast hold u_fab_ingress.wr_addr[2]$_DFFE_PP_/SI (1.6784, floor 1.8115) touches no swap of the batch; half of its 6259 swaps in place taken back

The path runs from ``scan_in[4]``, whose budget the constraints count from
the clock pin of one register (``at_mean_arrival``, which names it by
``-reference_pin``). Swaps on that register's leaf net move the reference
edge, and with it the launch of the path, while no cell of the path
changes. That cause was read from the constraints and not traced to single
swaps, and with the change below the failure did not come back. The halving then took back nearly every batch (12,914 of 12,920 at the
5 ps margin). In 056c496 the 109 flip-flops on the leaf nets of the
reference pins of every mode keep their flavour. The recovery then swapped
16,062 cells in 6.7 min, and moved no clock pin by more than 0.44 ps
(``u_flit_packer.frame_word[37]``, FULL at FF).

.. list-table::
   :header-rows: 1

   * - Figure, same build
     - ECO database
     - Recovered database
   * - standard-cell leakage at SS / TT / FF (mW)
     - 0.8862 / 0.1257 / 0.0793
     - 0.4853 / 0.0683 / 0.0445 (-45.2%, -45.7%, -43.8%)
   * - ``power_mw`` at TT, workload
     - 172.39
     - 171.56
   * - SLVT share of cells
     -
     - 3.2% of 59,293

Sign-off
--------

The sign-off step read ``SIGNOFF PASS link_tx-power: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` (runs/release_1_8_signoff.txt)
in 987 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - FULL
     - HALF
     - SHIFT
   * - setup at SS (ps)
     - +5.01 (``u_credit_arbiter.over_offset[45]``)
     - +5.25
     - +19.38
   * - hold at FF (ps)
     - +1.72 (``scan_in[4]`` into ``u_fab_ingress.wr_addr[2]/SI``)
     - +1.72
     - +2.74
   * - output setup at SS (ps)
     - +5.06 (``tx_data[494]``)
     - +28.26
     - +7,030
   * - CK_TX port register skew at SS (ps)
     - 28.0
     - 28.0
     -

The ECO database's hold in FULL at FF was +1.81 ps at the same endpoint,
the floor that the recovery held in its own timing. Sign-off reads
+1.72 ps there. It picks the reference register of ``at_mean_arrival``
again on the recovered database, and the 0.09 ps difference was not traced.
Slew reached 318.9 ps at SS and 286.6 ps at FF against 320 ps, clock-pin
slew 55.5 ps at TT, and IR drop 2.09% on VDD and 2.15% on VSS. DRC, LVS,
crossings, equivalence, the bench (476.09 and 238.04 Gb/s), coverage
(99.59% of lines, 97.78% of branches) and mutants passed, with the same five
survivors as release 1.7. The clock table of the recovered database
(``make power-clocks``) reads CK_TX insertion at SS of 340.5 ps in FULL and
343.0 ps in HALF, skew 52.4 ps, and CK_FAB 251.0 ps with skew 60.0 ps at SS
and 67.8 ps at FF.

``make signoff`` ended ``signoff: 25 passed, 0 failed``. The views check
passed in every mode and corner, scan shift passed through 18 chains (8,265
flip-flops), the four-state simulation and the enable checks passed, and the
clock tables of both databases passed their limits. The power comparison
read ``power compare: PASS: SS leakage 45.2% lower, power_mw 172.385 to
171.558``. Of the recovered 0.4853 mW at SS, the SLVT clock cells take
0.3028 mW and the flip-flops 0.0594 mW (0.2068 mW in release 1.7). Without
derate and with late arrivals of both edges, the CK_TX phases in FULL at
the mux output are 470.22 ps high and 470.96 ps low at SS and 470.34 and
470.83 ps at FF, and the low phase at the register pins 453.78 and
460.93 ps, which stays in signoff/pending.

The routed picture runs/release_1_8_routed.png was drawn from this run's
recovered GDS by ``make power-routed-picture``. ``signoff run
signoff/link_tx_power.toml --record`` then ran on the same database and
read ``SIGNOFF PASS link_tx-power: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, and wrote the configuration's rows of
runs/signoff.csv.

Not run
-------

No bench drives a timer expiry or a ``REPLAY_LIMIT`` count that finds a
restart waiting. The stall gate study has no SHIFT run. The mux cell study
ran on this build for HALF only, so the FULL and scan NAND2 and the NAND3
keep the cells that the release 1.1 study chose.
