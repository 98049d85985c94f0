Clock-tree trial at NUM_VC 8
============================

The RTL of commit 8124f1b (``NUM_VC`` = 8) was taken from placement through
the flow's clock-tree stage, with hold repair, and its clock report, three
times. The trial answers review rows DR-2 (CK_TX insertion delay) and DR-10
(SRAM clocks and SRAM input hold). Run 1 left the clock mux where placement
had put it, on the south edge. Run 2 moved the mux to the middle of its sinks,
used SLVT muxes and gave each SRAM clock pin a buffer of its own. The final run
is ``make cts cts-report`` with those changes in the flow. Figures are at SS
unless marked, with each latency taken midway between its early and late
values. They rest on placement parasitics and the typical-only SRAM views, so
they are estimates.

From the clock report of run 1 (FULL, SS)::

    full   slow  CK_TX   ck_txf   all        6499   302.2   382.3   326.1    80.1
    full   slow  CK_TX   ck_txf   sram         16   325.5   382.3   350.0    56.8
    mode   corner setup_wns setup_tns  hold_wns north_max north_min sram_hold
    full   slow      -12.6     -22.3     -42.6      -3.3     370.4      80.5

and of the final run::

    full   slow  CK_TX   ck_txf   all         6534   304.3   350.4   326.7    46.1
    full   slow  CK_TX   ck_txf   sram          16   335.6   350.4   342.0    14.8
    half   slow  CK_TX   ck_txh   all         6534   311.6   357.7   333.9    46.1
    full   slow      -20.6    -577.6     -32.2       6.1     394.3      77.8

Cause
-----

FULL insertion is at the limit (350.4 ps) and HALF misses it by 7.7 ps. The
path from the port to the mux output takes about 119 ps against a budget of
90 ps, because there is no port buffer and in run 1 the mux sat far from the
port. The three stall clock gates each drive 1,241 to 1,832 flip-flops through
a subtree of 4 to 5 levels, so they sit at trunk level, and the tree adds 40
to 60 ps of delay buffers ahead of the ungated registers to match them. The
tree itself takes about 180 ps over 230 x 145 um. Moving the mux off the south
edge cut the latest arrival by 36 ps and the skew from 80 to 45 ps.

The north outputs have only +6 ps in FULL, because the output registers sit
at the mean of the tree and not at its early end. With each SRAM clock pin on a
buffer of its own, the SRAM pins stay inside the 80 ps skew, and SRAM input
hold closes with one HB4 on 100 to 633 inputs, against the 2 to 3 cells on
about 1,750 inputs that the review assumed::

    SRAM input hold: worst -64.8 ps, 1516 pins failing
    hold repair cells: HB4xp67_ASAP7_75t_R 3107 BUFx2_ASAP7_75t_R 8
    SRAM input hold: worst 10.0 ps, 0 pins failing

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (ps unless marked)
     - Run 1, mux on the south edge
     - Run 2, mux at the middle of its sinks, SLVT muxes, SRAM pins on own
       buffers
     - Final, ``make cts cts-report``
   * - CK_TX from ``ck_txf``, min to max (mean)
     - 302 to 382 (326)
     - 301 to 346 (320)
     - 304 to 350.4 (327)
   * - CK_TX from ``ck_txh``, min to max
     - 317 to 398
     - 309 to 354
     - 312 to 357.7
   * - CK_TX max at FF, FULL and HALF
     - 268 and 280
     - 235 and 242
     - 240 and 247
   * - CK_TX skew with SRAM pins (registers only)
     - 80.1 (75.4)
     - 45.4 (45.4)
     - 46.1 (43.4)
   * - SRAM clock pins against the register mean
     - +1 to +56
     - -2 to +17
     - +9 to +24
   * - CK_FAB min to max, skew (skew at FF)
     - 176 to 257, 81.0 (70)
     - 163 to 211, 47.4 (44)
     - 159 to 186, 26.8 (21)
   * - north ``tx_*`` setup slack, FULL and HALF
     - -3.3 and +517
     - +5.5 and +534
     - +6.1 and +535
   * - setup WNS and TNS, FULL
     - -12.6 and -22
     - -4.5 and -19
     - -20.6 and -578
   * - setup WNS and TNS, HALF
     - -12.6 and -13
     - -3.0 and -4
     - -20.6 and -499
   * - hold WNS at FF, FULL, HALF and SHIFT
     - -27.5, -29.1 and -53.7
     - -23.1, -24.0 and -79.6
     - -19.7, -20.5 and -84.7
   * - SRAM input hold before and after repair (pins failing before)
     - -76.6 and +10 (1,583)
     - -36.2 and +10 (1,439)
     - -64.8 and +10 (1,516)
   * - delay cells added (SRAM inputs given one)
     - 3,618 HB4 and 12 BUFx2 (1,081)
     - 2,935 HB4 (100)
     - 3,107 HB4 and 8 BUFx2 (633)
   * - clock buffers, all SLVT
     - 608
     - 621 and 16 dummy loads
     - 623 and 16 dummy loads

Fix
---

The next run is to make the following changes:

* clone the stall clock gates down to leaf clusters, so that no balancing
  delay is needed (about 50 ps),
* fix the mux position during placement,
* add port buffers on ``ck_txf`` and ``ck_txh``, and on ``scan_in*`` and
  ``fab_in*``,
* give the ``tx_*`` output registers early leaves (``insert_buffer
  -load_pins``),
* limit hold repair to HB1 and HB2 cells,
* add a hold repair stage for SHIFT.

Failed and unchecked
--------------------

After the tree the final run fails setup at 48 endpoints. Of these, 42 run
from ``fab_in_vc`` through the VC decode to ``wr_data``, whose capture
registers are clocked 44 ps before the CK_FAB mean::

    u_fab_ingress.wr_data[271]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1096.85 1117.44  -20.59 (VIOLATED)

The other 6 end at ``credit_arbiter.return_gain``, where hold repair put a
123 ps HB4 on a net shared with the setup-critical load. Hold at FF leaves 8
port-driven endpoints (``scan_in`` to the first scan input, and ``fab_in``) in
FULL and HALF. SHIFT hold fails at 472 endpoints, because the crossings become
same-clock paths under CK_SCAN, with CK_TX 60 to 75 ps after CK_FAB.

Not checked: the registers behind the stall gates in SHIFT (OpenSTA leaves
them untimed with the scan enable at 1, 4,523 sinks in the final run),
congestion (no global route), parasitics beyond placement estimates, and
sign-off, which was not run. The trial ran at ``NUM_VC`` = 8, not at the
delivered value of 5.

Rerun at the delivered NUM_VC
-----------------------------

``make cts cts-report`` was run again on the placed database of commit
a972356 (``NUM_VC`` = 5, 18 scan chains), with the stage as in the final run
above. The full table is in ``cts_num_vc5_clocks.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - final run, ``NUM_VC`` = 8
     - rerun, ``NUM_VC`` = 5
   * - CK_TX at SS, FULL, min to max (skew)
     - 304 to 350.4 (46.1)
     - 297.0 to 361.5 (64.4)
   * - CK_TX at SS, HALF, max
     - 357.7
     - 367.1
   * - CK_FAB at SS, min to max (skew)
     - 159 to 186 (26.8)
     - 152.6 to 203.2 (50.6)
   * - setup WNS at SS, FULL / HALF
     - -20.6 / -20.6
     - -32.6 / -12.8
   * - north ``tx_*`` setup slack at SS, FULL
     - +6.1
     - -6.0
   * - hold WNS at FF, FULL / HALF / SHIFT
     - -19.7 / -20.5 / -84.7
     - +1.4 / +0.7 / -94.0

The smaller design did not give a smaller tree. CK_TX skew grew by 18 ps,
which moved the latest sink past the limit in both rates and took the north
outputs negative. The cause has not been traced yet. The fixes listed above apply unchanged. In SHIFT 4,087
sinks behind the stall gates were left untimed by OpenSTA.

Stall gates at leaf level
-------------------------

The rerun at ``NUM_VC`` = 5 showed the balancing delay behind the three stall
clock gates as the largest part of the CK_TX insertion over the limit, and the
global-route trial showed the fetch gate's enable as the worst path. The tree
stage of commit 24fa166 therefore replaces each gate, before the tree is
built, by copies on the same enable and clock, one beside each group of about
128 flip-flops (6 fetch, 12 align and 16 frame copies, 114 to 134 flip-flops
each). The run used the placed database of a972356 and took 14 minutes 53
seconds on 8 threads. ``cts_leaf_gates_clocks.txt`` has the reports.

.. list-table::
   :header-rows: 1

   * - Figure (ps, SS unless marked)
     - gates at trunk level
     - gates at leaf level
   * - CK_TX FULL, min to max (skew)
     - 297.0 to 361.5 (64.4)
     - 281.5 to 333.1 (51.6)
   * - CK_TX HALF, max
     - 367.1
     - 333.1
   * - setup WNS / TNS, FULL
     - -32.6 / -307.6
     - -20.5 / -35.2
   * - setup WNS / TNS, HALF
     - -12.8 / -145.9
     - +3.6 / 0.0
   * - north ``tx_*`` setup slack, FULL
     - -6.0
     - +0.6
   * - hold WNS at FF, FULL
     - +1.4
     - -22.1
   * - clock buffers (dummy-load inverters)
     - 557 (376)
     - 1,039 (529)
   * - hold cells added
     - 2,912
     - 3,184

Insertion now meets 350 ps in FULL. The HALF figures equal the FULL ones to
0.1 ps, where the earlier runs put HALF 5.7 ps later; this has not been
traced, so the HALF insertion is not taken as met. The tree builder still put
three to four buffer levels under each copy, which is where the extra clock
buffers come from. Hold repair stopped with RSZ-0064 at -32.3 ps, and four
scan inputs fail at FF (``u_flit_packer.align_word[87]/SI`` at -22.1 ps and
three ``u_tx_output.tx_data`` inputs at -1 to -6 ps). Not checked in this run:
HALF at FF, SHIFT, and the enable paths after global routing.
