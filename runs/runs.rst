Runs
====

Each row is one run of the flow on the committed RTL and scripts. Timing is
at the SS corner with 5% OCV and the specification's uncertainties. Before
the clock tree, clocks are ideal. A blank cell means the stage did not reach
that check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS FULL / HALF (ps)
     - TNS FULL (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first placement, ``NUM_VC`` = 8 (place_trial_num_vc8)
     - before 7aa7cf0
     - global placement and repair
     - -2.3 / +6.9
     - -2.3
     - -5.2 (no repair)
     -
     -
     - 54,988
     - 21,785
   * - synthesis sizing, ``NUM_VC`` 4 to 8 (num_vc_sizing)
     - 8124f1b
     - synthesis
     -
     -
     -
     -
     -
     - 45,834 to 52,940
     - 19,521 to 20,488
   * - clock-tree trial run 1, ``NUM_VC`` = 8, mux on the south edge
       (cts_trial)
     - 8124f1b
     - clock tree and hold repair
     - -12.6 / -12.6
     - -22.3
     - -27.5 (after repair)
     -
     -
     - 59,989 (legalizer count)
     - 22,415
   * - clock-tree trial run 2, ``NUM_VC`` = 8, mux at the sinks' middle
       (cts_trial)
     - 8124f1b
     - clock tree and hold repair
     - -4.5 / -3.0
     - -19.0
     - -23.1 (after repair)
     -
     -
     - 59,129 (legalizer count)
     - 22,335
   * - clock-tree trial final run, ``NUM_VC`` = 8 (cts_trial)
     - 8124f1b
     - clock tree and hold repair
     - -20.6 / -20.6
     - -577.6
     - -19.7 (after repair)
     -
     -
     - 59,128 (legalizer count)
     - 22,359
   * - first placement, ``NUM_VC`` = 5 (runs/placed.png)
     - a972356
     - global placement and repair
     - +2.0 / +2.0
     - 0
     - -8.0 (no repair)
     -
     -
     - 50,731 (taps aside)
     - 21,086
   * - clock-tree trial, ``NUM_VC`` = 5 (cts_trial, cts_num_vc5_clocks.txt)
     - a972356
     - clock tree and hold repair
     - -32.6 / -12.8
     - -307.6
     - +1.4 / +0.7 / -94.0 (FULL, HALF, SHIFT)
     -
     -
     -
     - 21,625
   * - global-route trial, ``NUM_VC`` = 5 (global_route_trial)
     - 3000ffc
     - global route, no repair
     - -66.5 (both corners)
     - -5,325.0
     - -22.4
     - 0
     -
     -
     -
   * - clock-tree trial, stall gates at leaf level (cts_trial, cts_leaf_gates_clocks.txt)
     - 24fa166 (placed database of a972356)
     - clock tree and hold repair
     - -20.5 / +3.6
     - -35.2
     - -22.1 (FULL)
     -
     -
     -
     -
   * - first routed pass, ``NUM_VC`` = 5 (first_pass, cts_flow_clocks.txt,
       first_pass_signoff.txt)
     - RTL 5828d7e, stages dd5f63a to 82ef133
     - detailed route, final database and GDS; sign-off layout and timing
       groups
     - -32.4 / met (sign-off, extracted)
     - -435.8
     - -28.9 / -29.0 / -43.8 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; deck not run
     - 56,390 placed
     - 8,272 cells and 13,483 macros
   * - lane sums, credit clamp and NAK window test in a flow of their own
       (flow of the stage scripts of 5828d7e, commit d66c454)
     - d66c454 on 5828d7e
     - global route, no repair
     - -28.1 (global route)
     - -357.5
     - -42.7
     - 0
     -
     - 48,268 at synthesis
     - 20,949 after placement repair
   * - second pass, clock tree with stall gate groups across SRAMs and a
       port buffer at ``ck_txf`` (second_pass)
     - RTL f34d972, flow 140775c
     - clock tree and hold repair
     - -11.6 (FULL)
     - -11.6
     - -49.7 (FULL, flow estimate)
     -
     -
     -
     - 21,720 (cells and macros)
   * - second pass, global route run 1 (second_pass)
     - RTL f34d972, flow 07c1b17
     - global route with repair, SHIFT hold stage
     - +4.1 (global route)
     - 0
     - -23.9 (RSZ-0064 on scan inputs)
     - 0
     -
     -
     - 21,787 (cells and macros)
   * - second pass (second_pass, second_pass_clocks.txt,
       second_pass_signoff.txt)
     - RTL f34d972, flow 7de7f55
     - detailed route, final database and GDS, whole sign-off run
     - +6.6 / +14.4 (sign-off, extracted)
     - 0
     - +5.4 / +5.4 / -9.3 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations, 0 deck violations on 85 windows
     - 53,919 placed
     - 8,098 cells and 13,483 macros
   * - second pass, ECO run 1: SHIFT hold round and route, threshold swaps
       for FULL setup (second_pass_eco, second_pass_eco1_signoff.txt)
     - RTL f34d972, flow cdedbfd
     - ECO rounds, final database and GDS, whole sign-off run
     - +14.1 / +14.1 (sign-off, extracted)
     - 0
     - +7.3 / +7.3 / +7.9 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations in the flow; sign-off's routing, drc and lvs failed on patches
       lost by writing after an extraction
     - 53,954 placed
     - 8,102 cells and 13,483 macros
   * - second pass, ECO run 2: rounds that write no database after an
       extraction (second_pass_eco)
     - RTL f34d972, flow 833e2d2
     - SHIFT round's detailed route, not finished
     -
     -
     - -9.3 (SHIFT, before its repair)
     -
     -
     -
     -
   * - second pass, ECO run 3: loads of slow nets split before the route
       (second_pass_eco, second_pass_eco3_rounds.txt,
       second_pass_eco3_signoff.txt)
     - RTL f34d972, flow 5667643
     - ECO rounds, final database and GDS, whole sign-off run:
       ``SIGNOFF PASS``
     - +0.3 / +9.0 (sign-off, extracted)
     - 0
     - +8.4 / +8.4 / +8.75 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc (85 windows) and lvs
       passed
     - 54,002 placed
     - 8,106 cells and 13,483 macros
   * - second pass, ECO run 4: setup swaps to +5 ps, hold timed again at FF
       in every mode (second_pass_eco, second_pass_eco4_rounds.txt,
       second_pass_eco4_signoff.txt)
     - RTL f34d972, flow 5164f81
     - ECO rounds after the SHIFT round, final database and GDS, whole
       sign-off run: ``SIGNOFF PASS``
     - +9.0 / +9.0 (sign-off, extracted)
     - 0
     - +8.4 / +8.4 / +8.75 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc (85 windows) and lvs
       passed
     - 54,002 placed
     - 8,106 cells and 13,483 macros
   * - idle mask after the sum trees, in a flow of its own (second_pass)
     - trial RTL on f494c32, not merged
     - global route with repair
     - -10.2 (global route, after repair)
     - -24.2
     - -49.7
     - 0
     -
     - 48,497 at synthesis
     - 20,025 at synthesis
   * - clean-checkout run: ``make signoff`` from an empty build folder
       (clean_checkout, clean_checkout_signoff.txt, clean_checkout_clocks.txt)
     - RTL f34d972, flow ff4ce2c
     - every stage, ECO rounds, GDS, whole sign-off run and own scripts:
       ``SIGNOFF PASS``, 6 of 6 own scripts
     - +13.0 / +13.0 (sign-off, extracted)
     - 0
     - +5.8 / +5.8 / +8.6 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc (85 windows) and lvs
       passed
     - 54,007 placed
     - 8,107 cells and 13,483 macros
   * - global-route and SHIFT hold stages with the ECO rounds' libraries
       and the constraints after the parasitics (eco_incremental)
     - flow after ff4ce2c, on that run's clock-tree database
     - global route with repair, SHIFT hold
     - -52.5 before, +5.0 after (global route)
     - 0
     - +11.2 (FULL), SHIFT +4.3 before and +11.6 after, 29 delay cells
     - 0
     -
     -
     -
   * - ECO SHIFT round with the unchanged cells locked while legalizing
       (eco_incremental)
     - flow 04cc1d7, on the clean-checkout run's detailed route
     - ECO SHIFT round, detailed route stopped on DRT-1231 in iteration 2
     -
     -
     - -5.9 before repair
     -
     - 722, 276 after iterations 0 and 1
     -
     -
   * - output registers held in the north strip by a region
       (output_registers)
     - flow b8a671d with the region, on the clean-checkout run's floorplan
       database
     - global route, stopped in its repair
     - -179.9 before repair (global route)
     - -22,999.9 before repair
     - -119.4 before repair
     - 0 after 14 extra iterations
     -
     -
     -
   * - release run: ``make signoff`` from an empty build folder
       (release_1_0, release_1_0_signoff.txt)
     - RTL f34d972, flow b8a671d (release 1.0)
     - every stage, ECO rounds, GDS, whole sign-off run and own scripts:
       ``SIGNOFF PASS``, 29 passed
     - +6.8 / +6.8 (sign-off, extracted; SHIFT +12.5)
     - 0
     - +8.0 / +8.0 / +8.9 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc (85 windows) and lvs
       passed
     - 53,990 placed
     - 8,105 cells and 13,483 macros
   * - port buffers at the pins, trial of the placement repair (output_registers)
     - flow 1e3356b, on the release run's scan-stitched database
     - global placement and repair
     - +16.3 (FULL, placed, ideal clocks)
     - 0
     - -7.4 (placed, before hold repair)
     -
     -
     -
     - 21,042 including macros
   * - release 1.1 run: ``make signoff`` from an empty build folder
       (release_1_1, release_1_1_signoff.txt)
     - RTL f34d972, flow 1e3356b (release 1.1)
     - every stage, ECO rounds, GDS, whole sign-off run and own scripts:
       ``SIGNOFF PASS``, 29 passed
     - +12.9 / +12.9 (sign-off, extracted; SHIFT +12.9)
     - 0
     - +4.6 / +4.5 / +9.2 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc (85 windows) and lvs
       passed
     - 54,638 placed
     - 8,175 cells and 13,483 macros
   * - clock mux ECO on a clean build of release 1.1 (clock_mux_eco,
       clock_mux_eco_signoff.txt)
     - release database 1e3356b, ECO 4496d88
     - ECO layout stage, final database and GDS, whole sign-off run on the
       ECO configuration and own scripts: ``SIGNOFF PASS``, 29 passed
     - +4.5 / +8.8 (sign-off, extracted; SHIFT +8.8)
     - 0
     - +0.83 / +0.80 / +0.80 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc and lvs passed
     - 54,537 placed
     - 8,164 cells and 13,483 macros
   * - release 1.2 run: ``make signoff``, release stages from an empty build
       folder (release_1_2, release_1_2_signoff.txt)
     - release database 7e61210 (flow of 1e3356b), ECO 5be22db
     - every release stage, ECO layout stage with the clock NDR off the
       untouched nets, final database and GDS, whole sign-off run on the
       ECO configuration and own scripts: ``SIGNOFF PASS``, 30 passed
     - +4.6 / +8.4 (sign-off, extracted; SHIFT +8.4)
     - 0
     - +1.62 / +1.59 / +1.59 (FULL, HALF, SHIFT)
     - 0
     - 0 router violations; sign-off's routing, drc and lvs passed
     - 54,530 placed
     - 8,163 cells and 13,483 macros
   * - release 1.3, power recovery on the build of the release 1.2 run
       (power_recovery, power_recovery_signoff.txt)
     - stage c5495d5, ``make signoff`` 7599bdf, on release 1.2's database
     - threshold swaps in place (11,549 cells, no wire changed), final
       database and GDS, views, whole sign-off run on the power
       configuration and own scripts: ``SIGNOFF PASS``, 30 passed
     - +5.1 / +6.1 (sign-off, extracted; SHIFT +8.5)
     - 0
     - +2.76 / +2.76 / +2.76 (FULL, HALF, SHIFT)
     - 0
     - no route; sign-off's routing, drc and lvs passed
     - 54,530 placed
     - 8,163 cells and 13,483 macros
   * - mended RTL, first attempt from an empty build folder (release_1_4,
       Clock tree)
     - 2748da5
     - stopped in detailed route; CK_TX insertion at the tree 364.5 /
       361.8 ps (FULL, HALF estimate)
     - -24.5 (global route, FULL)
     - -815.4 (global route)
     - +11.4 (global route)
     - 0
     -
     - 55,207 placed at global route
     -
   * - release 1.4 run, ``make signoff`` on the same build folder
       (release_1_4, release_1_4_signoff.txt)
     - e4e66f3; sign-off run fbdb26b
     - tree stage with the register branch's delay buffer taken out, route,
       ECO rounds, clock mux ECO, power recovery, sign-off:
       ``SIGNOFF OPEN``, 27 passed, slack and clocks open
     - -3.85 / +6.1 (sign-off, extracted; SHIFT +46.9)
     - -3.85
     - +9.2 / +9.2 / +9.2 (FULL, HALF, SHIFT)
     - 0
     - 0 after the ECO rounds' route; sign-off's routing, drc and lvs passed
     - 55,123 placed
     - 8,259 cells and 13,483 macros
   * - release 1.5 run, ``make signoff`` on a copy of the release 1.4
       run's build folder (release_1_5, release_1_5_signoff.txt)
     - acea8ee; sign-off run 3235f18
     - tree stage with the CK_TX trunk buffers moved toward their loads,
       route, ECO rounds, clock mux ECO, power recovery, sign-off:
       ``SIGNOFF PASS``, 29 passed
     - +5.0 / +5.8 (sign-off, extracted; SHIFT +44.8)
     - 0
     - +1.04 / +1.04 / +1.04 (FULL, HALF, SHIFT)
     - 0
     - 0 after the detailed route; sign-off's routing, drc and lvs passed
     - 54,531 placed
     - 8,200 cells and 13,483 macros
   * - release 1.6 run, first attempt, fresh clone on an empty build folder
       (release_1_6)
     - 43657b5
     - synthesis to the tree stage; stopped on the NAK path into the
       clock gate enables
     - -121.6 (tree stage)
     - -686.6
     -
     -
     -
     - 57,935 placed
     - 7,094 cells at synthesis
   * - release 1.6 run, ``make signoff`` on a fresh clone and an empty
       build folder (release_1_6, release_1_6_signoff.txt)
     - c6cfc9e to the global route, then 36f68f7; sign-off run 75fbf22
     - tree stage, route, ECO rounds, clock mux ECO, power recovery,
       sign-off: ``SIGNOFF FAIL`` on equiv, goals and record at 36f68f7,
       ``SIGNOFF OPEN``, 28 passed, equiv open, at 75fbf22
     - +5.01 (sign-off, extracted, every mode)
     - 0
     - +5.22 (sign-off)
     - 0
     - 0 after the detailed route; sign-off's routing, drc and lvs passed
     - 58,955 placed
     - 8,773 cells and 13,483 macros
   * - release 1.7 run, ``make signoff`` in the release 1.6 run's clone and
       build folder (release_1_7, release_1_7_signoff.txt)
     - 788f226, then 129ffa8, from the clock mux ECO on
     - seven stall gates to SLVT in the clock mux ECO, power recovery,
       sign-off: ``SIGNOFF PASS``, 30 passed
     - +5.00 / +5.41 (sign-off, extracted; SHIFT +19.94)
     - 0
     - +3.99 / +3.98 / +3.98 (FULL, HALF, SHIFT)
     - 0
     - 0 after the ECO route; sign-off's routing, drc and lvs passed
     - 58,955 placed
     - 8,773 cells and 13,483 macros
   * - release 1.8 run, ``make signoff`` on a fresh clone and an empty
       build folder (release_1_8, release_1_8_signoff.txt)
     - 2cb3af4 to the release database, then 8b97ae5, 92d72f2 and 056c496
       from the clock mux ECO on
     - release flow, clock mux ECO with four SLVT stall gates and the SLVT
       HALF NAND2, power recovery with flip-flops, sign-off:
       ``SIGNOFF PASS``, 30 passed
     - +5.01 / +5.25 (sign-off, extracted; SHIFT +19.38)
     - 0
     - +1.72 / +1.72 / +2.74 (FULL, HALF, SHIFT)
     - 0
     - 0 after the ECO route; sign-off's routing, drc and lvs passed
     - 59,293 placed
     - 8,822 cells and 13,483 macros
