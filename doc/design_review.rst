Design review
=============

Each row is a fault found in the plan, with the case that shows
it, its fix and the test or run that covers it. Rows DR-1 to DR-13 come from
the review before design work, rows R2-1 to R2-6 from a second review of the
revised plan, rows M-1 to M-4 from counterexamples of the protocol models
(Plan, section Protocol models), rows V-1 to V-3 from the bench, its mutants
and probes, row L-1 from the routed layout, and rows E-1 to E-10 from a
review of the clock mux ECO plan (document "Clock mux ECO"), which worked
cases on small OpenSTA netlists of the four NAND cells, row E-11 from
the trace of a hold loss on the ECO database, and rows P-1 to P-3 from a
review of the power recovery plan (run record "Power recovery"), which
worked cases through it against the requirements and the plan, and rows
S-1 to S-7 from simulation of release 1.3 at its ports and a reading of its
checks (run record "Replay, NAK and reset faults"), row S-8 from
simulation of release 1.5 at its ports (run record "NAK bursts at half
rate"), and row S-9 from simulation of release 1.7 at its ports (run record
"Replay counts of waiting restarts"). Test names are runs of the testbench unless
marked otherwise. A run marked as passing passes on the RTL at ``NUM_VC`` =
4, 5 and 8 and in the sign-off bench of the release 1.1 run (commit
1e3356b). Figures from the clock-tree trial rest on placement parasitics and
the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 26 16 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-1
     - critical
     - At ``NUM_VC`` = 8 a header with 8-bit numbers and a 56-bit slot map
       left 6 bits of credit count per VC. A VC could then have 63 slots in
       flight, which limits the link to about 28% of full rate against the
       1,792 slots of a round trip.
     - Slot map of seven 32-byte units (35 bits) and two rotating credit
       entries per header, with widths derived in the Plan, section Derived
       sizes and margins.
     - ``workload`` (one VC, then all VCs), ``replay`` (no credit gained or
       lost over a replay of 128 flits)
     - passes: ``workload``, ``replay``
   * - DR-2
     - critical
     - Separate AND2, OR2 and AO22 stages with RVT buffers took about 225 ps
       at SS before the tree root, and the tree to the queue row added 210 to
       250 ps, against 350 ps. The north outputs then fail at about 400 ps of
       insertion.
     - One AO222 level for rate and scan mux, the mux placed at the middle
       of the CK_TX sinks, SLVT clock buffers, and the insertion budget in the
       Plan, section Clock trees. The stall gates drive 1,241 to 1,832
       flip-flops each and sit at trunk level, not in place of leaf buffers.
     - clock-tree trial (flow run), latency from ``ck_txf`` and ``ck_txh`` at
       SS and north output slack in FULL
     - run: clock-tree trial (cts_trial). At ``NUM_VC`` = 8, 350.4 ps FULL
       and 357.7 ps HALF; at the delivered ``NUM_VC`` = 5, 361.5 ps and
       367.1 ps, north slack -6.0 ps in FULL. First routed pass
       (first_pass): 332.9 ps FULL and 333.0 ps HALF on its tree database,
       north outputs met in FULL and HALF by the sign-off timing group on
       the routed database. Routed table (routed_clocks.txt): 322.1 ps FULL
       and 321.9 ps HALF at SS, skew 49.0 ps, north slack +25.5 ps in FULL.
       Second pass (second_pass), routed table (second_pass_clocks.txt):
       319.6 ps FULL and 317.5 ps HALF at SS, skew 58.0 ps, north slack
       +20.8 ps in FULL; the whole sign-off run met setup in FULL and HALF.
       Third and fourth ECO runs on that pass (second_pass_eco), routed
       tables of their final databases (second_pass_eco3_clocks.txt,
       second_pass_eco4_clocks.txt, the same clock figures): 319.8 ps FULL
       and 317.2 ps HALF at SS, skew 57.5 ps, north slack +19.1 ps in FULL;
       the whole sign-off run on each reads ``SIGNOFF PASS``. Release 1.0
       run (release_1_0_clocks.txt): 322.0 ps FULL and 319.4 ps HALF at SS,
       skew 59.4 ps, north slack +18.1 ps in FULL, ``SIGNOFF PASS``. Release
       1.1 run (release_1_1_clocks.txt): 321.0 ps FULL and 318.5 ps HALF at
       SS, skew 58.9 ps, north slack +16.5 ps in FULL, ``SIGNOFF PASS``.
       Met.
   * - DR-3
     - major
     - Flits committed at grant and acks crossing in the shared mailbox held
       each replay entry for the round trip plus 3 to 5 flits, so idle flits
       cut the rate to about 459 Gb/s. Counting only sent flits would let a
       numbered flit overwrite an unacknowledged row.
     - Flits numbered at the header stage and counted in the window from
       then on, the ack on a dedicated Gray crossing, and a partner round
       trip of 125 flits at most.
     - ``workload`` at that round trip, ``replay`` (NAK of the oldest flit
       with the window full)
     - passes: ``workload`` at 476.09 Gb/s, ``replay``
   * - DR-4
     - major
     - Slots 12 and 13 of a flit were granted in the cycle in which the
       header stage needed their VC, which gave either a path from the
       arbiter into the CRC trees or a wrong slot map.
     - Every unit granted and read before its header is built. Each word is
       granted one cycle before its queue read, and the unit map is captured
       when word 0 is aligned. A grant queue one flit deep was dropped because
       a one-VC stream through it did not reach full rate.
     - every run, with the slot map of each flit checked against the tags of
       every word
     - passes: all runs
   * - DR-5
     - major
     - A replayed flit carried a credit count of 100 after idle flits had
       carried 112, and modular arithmetic gave the partner 244 extra slots.
       A replayed NAK caused a second, false rewind.
     - Cumulative fields, NAK count included, are taken only when they
       advance by less than half their range, at ``status_in`` and at the
       partner.
     - ``replay`` (timer replay after idle flits, credit views do not move
       back and counters stay within their limits)
     - passes: ``replay``
   * - DR-6
     - major
     - After flit 10 was lost the partner NAKed it and each of flits 11 to
       137, and each NAK restarted the replay at flit 10, so progress fell to
       about one flit per round trip.
     - One NAK per error at the partner. During a replay from flit ``s``, a
       NAK for a flit already sent again restarts the replay there, and a NAK
       for a flit not yet sent again or older than ``s`` is a late copy and
       changes nothing. A replay ends at the newest flit that has left the pins
       (M-4).
     - ``replay`` (late copy, then a restart), and the ``link_messages``
       model, which catches the late-NAK rule when it is dropped
     - passes: ``replay``, ``link_messages`` model
   * - DR-7
     - major
     - The NAK crossed in the status mailbox, whose handshake takes about
       8.25 CK_TX cycles and is busy under credit traffic, so a NAK that
       missed a handshake took about 16 cycles against 10.
     - Dedicated NAK crossing that waits for no other transfer, and the budget of 8.2 cycles
       in the Plan, section NAK latency.
     - ``nak_latency`` (credit words on each CK_FAB cycle, NAKs at all phase
       offsets)
     - passes: ``nak_latency``, worst 9.05 CK_TX cycles
   * - DR-8
     - major
     - With scan flip-flops the ready registers cleared two CK_FAB edges
       after ``rst_fab_n`` fell, so transfers completed in reset and the words
       were lost. With a PHY clock stopped ``tx_valid`` kept its power-up
       value.
     - Non-scan asynchronous-clear reset synchronizers bypassed in scan
       mode, a link reset in each domain fed by both pins, a register reset,
       and asynchronously cleared handshake outputs.
     - ``reset_fab``, ``reset_tx`` (each reset alone in mid-burst), the reset
       unit bench (``cdc_reset``), and the four-state reset simulation with
       the PHY clocks off
     - passes: ``reset_fab``, ``reset_tx``, ``cdc_reset``, and the four-state
       simulation (``make four-state``, commit 499360f), in which no control
       output is unknown after each reset, also with the PHY clocks stopped.
   * - DR-9
     - major
     - At ``NUM_VC`` = 12 the 10-word partition made the wrapped Gray pointer
       change 3 bits at once, so CK_TX could read a mixed value and send
       unwritten rows. Tags from ``NUM_VC`` to 15 had no ready bit.
     - Partition depth a power of two, illegal tags taken, dropped and
       counted, and the one-VC limit above 8 VCs stated in the Plan, section
       VC count.
     - ``backpressure`` (queue wrap), ``config`` (illegal tags),
       ``workload`` (one VC), and the crossing check at ``NUM_VC`` = 6 and 12
     - passes: ``backpressure``, ``config``, ``workload``, and the unit bench
       ``cdc_queue`` at ``NUM_VC`` 6, 8 and 12 (every Gray register moves one
       bit at a time, the queues wrap). The sign-off crossing check has run at
       ``NUM_VC`` = 5 only.
   * - DR-10
     - major
     - SRAM hold of 55 ps plus 8 ps uncertainty, against about 36 ps of
       clock-to-output at FF, needed the SRAM clocks to lead by about 33 ps
       at FF (about 60 ps at SS), which breaks the 80 ps skew limit.
     - SRAM clocks balanced with the registers, each SRAM clock pin on a
       buffer of its own, and one HB4 delay cell on each SRAM input that
       needs it, counted in cells, area and path delay.
     - clock-tree trial (flow run), per-sink latency and skew at SS and FF
       with the SRAM pins, FF hold at the SRAM pins
     - run: clock-tree trial (cts_trial), SRAM pins +9 to +24 ps from the
       register mean inside a skew of 46.1 ps, SRAM input hold closed at FF
       with one HB4 on 633 inputs (estimate). First routed pass
       (first_pass): SRAM clock pins within 21.3 ps of each other in CK_TX
       on the tree database; on the routed database two replay SRAM data
       inputs miss hold at FF by 2.6 and 2.1 ps (sign-off timing group).
       Second pass (second_pass): SRAM clock pins -3.9 to +38.5 ps from the
       CK_TX register mean inside a skew of 58.0 ps (second_pass_clocks.txt,
       routed and extracted), SRAM input hold +5.6 ps at FF in the table, and
       FULL and HALF hold met at FF by the whole sign-off run (estimate:
       typical-only SRAM views). Third and fourth ECO runs
       (second_pass_eco3_clocks.txt, second_pass_eco4_clocks.txt, routed
       and extracted): SRAM clock pins -3.6 to +33.2 ps from the
       CK_TX register mean at SS inside a skew of 57.5 ps, SRAM input hold
       +9.3 ps at FF in the table, and hold met at FF in every mode by the
       whole sign-off run (``SIGNOFF PASS``, same estimate). Release 1.0
       run (release_1_0_clocks.txt): SRAM clock pins -2.9 to +35.7 ps from
       the CK_TX register mean at SS inside a skew of 59.4 ps, SRAM input
       hold +8.7 ps at FF, hold met at FF in every mode by the whole
       sign-off run. Release 1.1 run (release_1_1_clocks.txt): SRAM clock
       pins -3.9 to +33.7 ps from the CK_TX register mean at SS inside a
       skew of 58.9 ps, SRAM input hold +9.3 ps in FULL and +9.2 ps in HALF
       at FF, hold met at FF in every mode by the whole sign-off run. Met.
   * - DR-11
     - minor
     - A credit limit written after reset had no effect, because the
       counters loaded the default at reset and had no later load point.
     - A limit write adds the difference between the new and the old limit
       to the credit counter.
     - ``config`` (write a limit L, send on VC 0 with no returns, L/4 words
       leave)
     - passes: ``config``
   * - DR-12
     - minor
     - Idle flits after a burst repeated the last cumulative ack, which was
       counted as an error every few cycles.
     - An ack equal to the last one changes nothing, and only acks beyond
       the last numbered flit are counted.
     - ``acks`` (a burst, then 1,000 idle cycles, ``ACK_ERRORS`` stays 0)
     - passes: ``acks``
   * - DR-13
     - minor
     - Half a CK_TXF period is 470.6 ps and one AND2 at SS narrows a high
       pulse by about 4.6 ps, so a timed 470 ps check fails in steady FULL
       operation.
     - The rule is measured in zero-delay simulation with 1 ps resolution
       (half periods of 470 and 471 ps). Pulse width at the cells is left to
       the pulse-width check of sign-off.
     - ``rate_switch`` (all CK_TX pulses over ten switches), and the clock
       pulse test (testbench of the clock mux)
     - passes: ``rate_switch``, clock pulse test with a shortest high of
       470 ps and low of 471 ps over 6,820 pulses
   * - R2-1
     - critical
     - A credit count carried by an idle flit that is lost is not sent again
       while the count of that VC stays the same, so the VC hangs waiting for
       credit.
     - Credit entries rotate through all VCs (Interface specification,
       section Header).
     - ``idle_credit``
     - passes: ``idle_credit``
   * - R2-2
     - critical
     - With 8-bit numbers an ack that frees a full window of 128 flits
       advances by half the range and is ignored, so the window stays full
       and the link hangs.
     - 12-bit sequence and ack numbers, with the replay index taken from the
       low 7 bits.
     - ``idle_credit``, ``acks``
     - passes: ``idle_credit``, ``acks``
   * - R2-3
     - major
     - Credit and ack values in a header replayed long after it was built
       can be taken as new ones.
     - 16-bit credit counts, 12-bit acks, and an age check every 2,048 CK_TX
       cycles that sets ``link_down`` when the flits that had left the pins
       by the check before the previous one are still unacknowledged, so an
       unacknowledged flit ends the link 4,096 to 6,144 cycles after it left.
       That bounds the age of a replayed header to 6,144 cycles (Plan, section
       Replayed header age).
       ``REPLAY_LIMIT`` alone does not bound it (M-3).
     - ``replay``, ``acks`` (the partner checks the age of the oldest
       unacknowledged flit on every flit)
     - passes: ``replay``, ``acks``
   * - R2-4
     - major
     - No mode and no simulation checked the timing of the clock mux
       enables.
     - Enables left free in STA, the unselected clock cut at the mux with
       ``set_disable_timing``, and each enable checked against its own clock
       at the AO222 inputs with ``set_data_check`` and a multicycle of setup 1
       and hold -1 (Plan, section Constraints).
     - sign-off timing in FULL and HALF, the unit bench of the clock mux
       (``cdc_tx_clock_mux``), and the clock pulse test
     - handled in STA. Unit bench and clock pulse test pass, and the pulse
       test asserts that each enable changes only while its clock is low (seen
       to fail when an enable flop took the true clock). Sign-off timing has
       not run.
   * - R2-5
     - major
     - A reset of one domain changed handshake outputs of the other domain
       asynchronously while that domain ran, so its neighbour could see them
       change between clock edges.
     - Each pin clears at once only the handshake outputs of its own side,
       and those of the other side through a synchronizer on a clock edge.
     - ``reset_fab``, ``reset_tx``
     - passes: ``reset_fab``, ``reset_tx``
   * - R2-6
     - major
     - The fabric port accepted words while the CK_TX half of the queues was
       still in reset.
     - ``fab_in_ready`` held low until a synchronized copy of the CK_TX link
       reset shows release.
     - ``reset_tx`` with the PHY clock stopped
     - passes: ``reset_tx``
   * - M-1
     - major
     - Outside a replay, a NAK naming a flit that was numbered but had not
       yet left the pins was acted on, although that flit was not yet in the
       replay buffer.
     - Such a NAK changes nothing and is not counted (Interface
       specification, section Transmission).
     - model counterexample. The ``replay`` run sends late NAK copies during
       a replay, but no run NAKs a flit that has not left the pins.
     - model only
   * - M-2
     - major
     - The replay timer ran while the only unacknowledged flits were
       numbered but still held in the pipeline, so it could start a replay
       with no sent flit to read.
     - The timer runs only while a flit that has left the pins is
       unacknowledged.
     - model counterexample
     - model only
   * - M-3
     - major
     - Acks creeping forward by a flit or two between replays reset the count
       of replays in a row, so ``REPLAY_LIMIT`` never set ``link_down`` and a
       replayed header aged past half the range of its ack and slot counts.
     - The age check of R2-3, which limits a stored flit to 6,144 CK_TX
       cycles (1,536 flit times).
     - ``link_messages`` counterexample, ``replay`` and ``acks``
     - passes: ``replay``, ``acks``
   * - M-4
     - major
     - A replay that ran to the last flit numbered reached flits still inside
       the pipeline, whose rows in the replay buffer had not been written.
     - A replay ends at the newest flit that has left the pins.
     - model counterexample. The partner of every run fails a replayed flit
       that it has not received before, but no run is aimed at this case.
     - model only
   * - V-1
     - minor
     - Six mutants survived the bench at commit 67de036 (27 of 30 and 17 of
       20 caught), and no run toggled ``ck_scan``.
     - The ``config`` run writes and reads registers on ``ck_scan`` in scan
       mode, the ``rate_switch`` run reads ``STATUS`` through switches, and
       every run checks the first flit after each reset. The Interface
       specification now fixes those three behaviours.
     - mutants 17, 95 and 101 caught (Plan, section on the testbench, table
       of survivors); mutants 2, 7 and 107 (108 in later runs) change nothing that a port or
       register shows, for the reasons given there
     - 28 of 30 and 19 of 20 at commit 64a4864 (``signoff run --only
       lock,design,bench,coverage,mutants``) and in the release 1.0 and 1.1
       runs
   * - V-2
     - minor
     - At ``NUM_VC`` = 8 the ``backpressure`` run with seed 4 read
       ``CREDIT_ERRORS`` as 16 where the bench expected 17. Two over-limit
       returns of VC 1 one CK_FAB cycle apart reached CK_TX in one mailbox
       transfer, and the credit arbiter tests the sum of the returns since
       the last transfer against the limit, so they counted once.
     - The Interface specification, section Status input, states that the
       returns of one VC less than 40 CK_FAB cycles apart can count as one
       event. The bench checks the register between the count with those
       returns merged and the count per return, and ``backpressure`` sends
       six over-limit returns of VC 0 in a row, so the merged case is met at
       every ``NUM_VC``.
     - ``backpressure``
     - passes at ``NUM_VC`` = 4, 5 and 8, seeds 1 to 10. Fails on RTL
       mutants that count no error or two per transfer. The merged bound is
       formed greedily from each group's first return and is not proved to
       be the least; a mix of over-limit and ordinary returns within 40
       cycles could put it above the count per return, which no run sends
   * - V-3
     - minor
     - In scan mode ``rst_tx_n`` does not clear ``tx_valid`` at once, and
       each reset pin resets only its own side. The Interface specification,
       section Resets, says that ``tx_valid`` falls at once with
       ``rst_tx_n`` and that either pin resets the link, and does not set
       scan mode apart.
     - The Interface specification, section Scan, states what each pin
       resets in scan mode: only its own side, the handshake outputs of
       CK_FAB at once and the rest on the next ``ck_scan`` edge.
     - ``config`` (each pin alone in scan mode, on ``ck_scan``)
     - passes at ``NUM_VC`` = 4, 5 and 8, seeds 1 to 10. Three mutants of
       the link reset in a private copy of the RTL fail it
   * - L-1
     - minor
     - The plan placed the output registers in the north strip next to their
       pins. In the release 1.0 run 507 of the 512 ``tx_data`` registers
       lay in the replay band, and 228 of the 570 outputs were driven over
       more than 50 um of wire. The output budgets were met, but the 16.1 fF
       wire of ``tx_data[0]`` put its timing model up to 5.82 ps off flat
       timing, against 3 ps.
     - The plan now states where the registers are. A region that held them
       in the north strip was tried and is not in the flow. From commit
       1e3356b the placement repair puts a buffer at the pin of every port
       whose own buffer or inverter lies more than 10 um away, so each
       ``tx_data`` output is driven from a buffer at its pin.
     - ``make output-wires``, ``make views-check`` (run record "Output
       registers")
     - closed. In the release 1.1 run the output registers still lie in
       the replay band, 1,114 port buffers were added, and no output is
       driven over more than 20.4 um (none over 50 um, six ``scan_out``
       pins over 20 um). ``make views-check`` passes on its database, with
       the model of ``tx_data[0]`` 0.30 to 0.33 ps off flat timing
   * - E-1
     - critical
     - The ECO plan cuts the enable arc (B to Y) of both NAND2 cells and the
       clock arc of the unselected one. With B to Y cut, OpenSTA infers no
       clock gating check, so neither enable has a setup or hold check, and
       an enable that changes while its clock is high would pass sign-off.
     - Per mode, disable every arc of the unselected NAND2 (both in SHIFT)
       and keep B to Y of the selected one live. In a test netlist this left
       exactly one check of each kind, FULL at ``u_full_nand/B`` (setup
       913.0, hold 478.5 ps required), HALF at ``u_half_nand/B`` (1,826.0 and
       949.0 ps).
     - a script that reports the checks at each NAND2 B pin in every mode at
       SS and FF on the ECO database, seen to fail on the plan's first
       constraints
     - closed. The patched constraints keep the data checks of release 1.1,
       moved to the NAND2 pins, with the enable arcs cut, so the inferred
       check never appears. ``make eco-enable-checks`` on the ECO database
       finds one setup and one hold check per enable in every mode at SS and
       FF (``full_enable`` setup +8.8 ps at SS), and failed on the netlist
       with the data checks or a multicycle removed, or with the arcs live
       and the inferred check left on (hold a period late)
   * - E-2
     - major
     - With only the clock arc of the unselected NAND2 cut, its enable
       reaches the NAND3 as data beside the live clock and gets a false
       gating check there (FULL, ``u_mux_nand/B`` against CK_TXF). This
       OpenSTA has no ``set_disable_clock_gating_check``.
     - The whole-cell disable of E-1.
     - the E-1 script, which also finds no check at any ``u_mux_nand`` pin
     - closed. No check lands on ``u_mux_nand`` or ``u_scan_nand`` in any
       mode, and ``set_disable_inferred_clock_gating`` on the three cells
       keeps it so if an arc is ever restored
   * - E-3
     - major
     - The predicted distortion assumes a sharp input edge. At 60 ps slew on
       ``ck_txf`` every NAND pair tried is worse than the AO222 at FF (low
       phase -5.2 ps for NAND2xp5 into NAND3x1, -3.3 ps for the AO222).
     - Choose the cells at the extracted slew at the NAND2 A pins at SS and
       FF, state that slew, and keep ``ck_txf`` on the NAND3's A pin.
     - rise and fall CK_TX latency at the mux output and the register pins on
       the ECO database, and the clock pulse test
     - closed. ``make eco-cells`` times every candidate at the extracted
       slews and loads of the release database, and ``ck_txf`` takes the
       NAND3's A pin. The routed result is 0.55 ps worse at SS than the
       study's figure, and the mux output misses 470 ps at FF by 0.01 ps
       (run record "Clock mux ECO")
   * - E-4
     - major
     - The plan's figures do not add up: 470.5 - 4.7 - 0.7 is 465.1 ps at the
       mux output, not 466.6 ps, and the register-pin gain exceeds the mux
       gain by 4.9 ps (SS) and 2.1 ps (FF). The register pins stay 16 to 23
       ps short.
     - Reconcile the figures with the run that made them, state the
       acceptance figure and keep the miss in the pending list.
     - the ECO sign-off run and ``make rate-switch-sta`` on its database
     - closed. The ECO plan now gives the study's ranking and the run
       record the routed figures: 470.03 and 469.99 ps at the mux output,
       450.48 and 454.51 ps at the register pins. The miss stays in the
       pending list
   * - E-5
     - major
     - In SHIFT, CK_SCAN clocks both trees. The NAND path from ``ck_scan`` to
       CK_TX is 7.0 ps slower at FF than the AO222's (13.6 ps at SS), which
       takes that much hold slack from one direction of each CK_FAB to CK_TX
       path, and the plan has no hold repair.
     - Size and pin the scan branch to match the AO222's C1 arc, keep the
       ``fab_clock_root`` branch of ``ck_scan``, time hold at FF in all modes
       inside the ECO stage and allow bounded delay cells under ``except``.
     - sign-off hold at FF in SHIFT, CK_SCAN latency at both trees before and
       after
     - closed. ``u_scan_nand`` is SLVT, and sign-off of the ECO database
       passed setup and hold in every mode at SS and FF (slack, 66 of 66)
       with no hold repair. Hold at FF is +0.80 ps in SHIFT, on a path into a
       replay SRAM, not on a CK_SCAN crossing
   * - E-6
     - major
     - The ``[frozen]`` exceptions leave out the fill added after placement
       and any cell changed on the ports-to-mux path or added by a hold
       repair.
     - List the new fill, name any other changed cell and its nets, and give
       each clock-tree difference a reason.
     - the ECO sign-off run (``frozen``)
     - closed. Sign-off's placement check leaves fill out. With no
       exceptions ``frozen`` failed on the removed AO222 and seven clock-tree
       changes, the four cells and the two ``clk_tx`` root buffers with a
       new driver. Listed with their reasons, it passed
   * - E-7
     - minor
     - Taking the wires off all of ``scan_mode`` and ``ck_scan`` reroutes
       long nets across the block, and rerouting ``ck_txf`` moves its branch
       to the enable synchronizers' inverter, on which the enable hold margin
       depends.
     - Keep the other branches where the tools allow, and compare the latency
       at the inverter and at ``fab_clock_root`` before and after.
     - ``nets_rerouted`` and the latency comparison on the ECO database
     - closed. The enable synchronizer's clock moved by 0.4 ps at SS
       (``u_full_clock_inv`` output at 830.6 and 831.0 ps in the setup check
       of ``full_enable``), and CK_FAB insertion stayed at 168.6 to 197.0 ps
       (168.7 to 197.0 ps) in the first ECO run, which reworked 182 nets
       beyond the ten of the change. Those came from the clock NDR: the
       router reads routed wires back without their taper and found 231
       spacing violations in an unchanged route of the release database.
       The stage now takes the NDR off the untouched nets for its route. In
       the release 1.2 run 16 nets changed shape, the ten and six other
       signal nets, and sign-off counted 131, the other 115 being
       the NDR nets written back with the same shapes and no taper flags
       (run records "Clock mux ECO", section Nets rerouted, and "Release
       1.2 run")
   * - E-8
     - minor
     - The four cells need about twice the AO222's 12 sites, and the plan
       gives no fallback if the fill around it is too small.
     - Check the free sites at the AO222 first and state the fallback.
     - the ECO placement log and ``check_placement``
     - closed. On the release 1.1 database, 51 fill cells within 3 um and
       two rows of the AO222 held the four cells, with no other cell moved.
       The stage stops if any other cell moves
   * - E-9
     - minor
     - The glitch argument leaves out a ``scan_mode`` change and a
       ``rst_tx_n`` assertion while a PHY clock runs. A ``scan_mode`` fall in
       the middle of a high phase can bring an enable back through
       ``u_clear`` and cut a pulse short.
     - State both behaviours in the specification.
     - ``clock_events_tb`` (``tests/run_clock_pulse.sh`` with
       ``TOP=clock_events_tb``): ``scan_mode`` rise and fall and
       ``rst_tx_n`` fall and release at 8 phases of a running ``ck_txf``
       and ``ck_txh``, 160 cases
     - closed. In the RTL a ``scan_mode`` fall brings no enable back at once.
       The enables return only through their synchronizers, and CK_TX
       restarts from ``ck_txf`` with full phases. Only the phase in progress
       at a ``scan_mode`` change or an ``rst_tx_n`` fall, and the phase that
       starts at a ``scan_mode`` rise, are cut. The interface specification
       (sections Resets and Scan) now states this. The test passes on the
       release and the patched RTL (54,689 phases, none else under 470 ps)
       and fails on two broken copies of the mux that bring an enable back
       at a ``scan_mode`` or ``rst_tx_n`` change (145 and 175 errors)
   * - E-10
     - minor
     - The plan's insertion claim of about 2 ps less than the AO222 was not
       reproduced: NAND2xp5 into NAND3x1 at SS was 6.6 ps slower, and the
       NAND3's B and C pins add 2.0 and 4.2 ps over A, so HALF is slower than
       FULL. The baseline of 269.9 to 327.1 ps is not the release 1.1 run's
       figure.
     - Restate insertion for each mode with the run that made it. The worst
       case, about 333.7 ps, is within the 350 ps limit.
     - ``make clocks-final`` and ``make clock-table`` on the ECO database
     - closed. On the ECO database the worst CK_TX insertion at SS is
       333.6 ps in FULL and 339.7 ps in HALF (321.4 and 318.5 ps with the
       AO222 on the same build), within 350 ps, and skew is unchanged at
       58.8 ps (``make clock-table``, run record "Clock mux ECO")
   * - E-11
     - minor
     - Hold at FF fell from +1.58 to +0.83 ps (FULL) on the write data of a
       replay SRAM after the ECO. The data path is unchanged, but the rise
       slew at ``clk_tx`` grew from 26.8 to 49.1 ps (late), which slows the
       capture branch below the root 0.7 to 1.3 ps more than the launch
       branch. Part of that slew is the scan inputs' edge, which OpenSTA
       passes through ``u_scan_nand`` although case analysis holds it.
     - Cut the held arcs of ``u_scan_nand`` (both in FULL and HALF, the
       ``scan_mode`` arc in SHIFT) in the ECO's mode files, with their
       reason.
     - hold at FF per mode and the enable checks on the ECO database
     - open. In a what-if on the ECO database hold at FF rose to +1.33,
       +1.30 and +1.06 ps, the enable checks were unchanged and the CK_TX
       phases moved by less than 0.3 ps. Not in release 1.2's constraints
       (run record "Clock mux ECO", section Hold at the replay SRAM write
       data)
   * - P-1
     - major
     - A register swapped in the leakage round changes its clock pin's load
       (0.476 fF as SLVT, 0.448 fF as RVT at SS), so the clock edge of every
       register on that leaf moves, and the hold path at +1.59 ps at FF
       (FEC output word into a replay SRAM's write data) can fail with no
       swapped cell on it.
     - Clock buffers, clock gates and every other cell that passes a clock
       on keep their flavour. Flip-flops take part in the leakage round only,
       and every check of the stage compares the arrival of both edges at
       every clock pin with the ECO database, within 1 ps. A setup or hold
       violation also names the cells on its launching and capturing clock
       pins' nets, so the swap that moved its edge is taken back.
     - power recovery stage, clock arrivals and hold floors in every check;
       ``make power-clocks`` and ``make power-records``
     - closed
   * - P-2
     - major
     - The ``ck_fab`` port buffer (BUFx16f SLVT) and the CK_FAB root mux are
       neither tree cells nor on the CK_TX path. A swap there moves every
       CK_FAB latency with no timing rule to take it back, and sign-off's
       ``clock_tree`` item fails.
     - The kept set is found by the timer's clock network from each clock
       port to the clock pins, in all three modes, which holds the port
       buffers of ``ck_fab`` and ``ck_scan``, both root muxes and the CK_TX
       mux, and adds the cells on ``scan_mode`` and the drivers of the clock
       cells' other inputs (review row E-11).
     - sign-off ``frozen`` on the recovered database (``clock_tree`` kept)
     - closed. ``frozen`` 24 of 24 items passed
   * - P-3
     - minor
     - Builds of one commit part after the clock tree, so targets judged "on
       the same build" need that build's release 1.2 figures, not the
       release 1.2 run's.
     - ``make signoff`` also measures the release 1.2 database of the same
       build: clock table, CK_TX phases, endpoint slacks, leakage, and
       ``power_mw`` and slack from the sign-off command in a folder of its
       own, and ``scripts/power_compare.py`` holds the recovered database
       to them.
     - ``make signoff`` steps ``eco_measure`` to ``eco_leakage`` and
       ``power_compare``
     - closed

   * - S-1
     - major
     - A timer replay whose decision cycle brings an ack of every sent flit
       starts one flit past the newest, and a waiting replay moves its start
       up with the acks, so a replay reads rows of older flits (after a reset,
       a flit of the old link).
     - The timer takes its first flit from the previous cycle's ack, which
       pairs with the sent count, and a waiting replay keeps its first flit.
     - unit bench ``replay_range``
     - closed
   * - S-2
     - major
     - A NAK taken while another NAK crosses to CK_TX is neither passed on
       nor counted, so a restart of a replay can be lost.
     - ``nak_sync`` queues every NAK in order (row S-8 for its size). A NAK
       that finds the queue full counts in ``NAK_ERRORS``.
     - unit benches ``cdc_nak`` and ``fab_status``
     - closed
   * - S-3
     - major
     - A ``rst_fab_n`` pulse between two CK_TX edges reaches the CK_TX side two
       edges after the release, and a flit of the old link can start.
     - ``rst_fab_n`` clears a three-stage reset synchronizer in CK_TX.
     - unit bench ``reset_pulse``
     - closed
   * - S-4
     - major
     - ``fab_in_ready`` falls one CK_FAB edge after the link reset rises, so a
       word is taken into a queue in reset.
     - The CK_FAB link reset follows ``fab_in_ready`` by one edge on the
       ``rst_tx_n`` path.
     - unit bench ``reset_ready``
     - closed
   * - S-5
     - minor
     - The SRAM hold checks carry no margin: OpenSTA derates a hold check by
       the early factor, and only a late factor was set.
     - An early factor of 1.10 on the SRAM checks (55 ps).
     - ``tests/test_sram_hold.py``; sign-off step of the release 1.4 run
     - closed
   * - S-6
     - minor
     - Scan capture is stated as normal operation, but no mode times it.
     - The Interface specification (section Scan) says that capture is not
       timed and lists the flip-flops that a test must mask.
     - documents
     - open: capture is not timed
   * - S-7
     - minor
     - The clock table script fails only on structural faults, so a tree
       over the insertion or skew limit passes ``make signoff``.
     - ``scripts/check_clocks.py`` fails every clock table target over the
       limits, SRAM pins included in the skew.
     - ``tests/test_clock_limits.py``; ``make signoff`` steps
       ``eco_clock_table`` and ``clock_table``
     - closed
   * - S-8
     - major
     - At half rate, or while a rate switch stops CK_TX, NAKs on consecutive
       CK_FAB cycles wait one CK_TX cycle each behind the ones before, and
       the ninth finds the queue full and is dropped, so the restart of a
       replay comes late or never.
     - ``nak_sync`` holds 32 NAKs and offers every waiting one, up to 8, in
       one CK_TX cycle. ``replay_ctrl`` acts on the oldest that starts or
       restarts a replay.
     - unit benches ``nak_burst`` and ``cdc_nak``
     - closed
   * - S-9
     - minor
     - Two NAKs of flits already sent again, a few CK_FAB cycles apart,
       restart a replay once but count twice in ``NAK_REPLAYS``, because the
       second finds the first one's restart waiting for the end of the flit.
       A timer expiry that finds a restart waiting counts in
       ``TIMER_REPLAYS`` the same way, and both count towards
       ``REPLAY_LIMIT``.
     - An event that finds a restart waiting is not counted as a replay.
     - unit bench ``nak_count``, for NAKs at both rates
     - closed for NAKs. No bench drives the timer or ``REPLAY_LIMIT`` case
