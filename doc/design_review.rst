Design review
=============

Each row is a fault found in a review of the plan, with the case that shows
it, its fix and the test or run that covers it. Rows DR-1 to DR-13 come from
the review before design work, and rows R2-1 to R2-6 from a second review of
the revised plan. Test names are runs of the testbench unless marked
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 18 10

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
     - test planned
   * - DR-2
     - critical
     - Separate AND2, OR2 and AO22 stages with RVT buffers took about 225 ps
       at SS before the tree root, and the tree to the queue row added 210 to
       250 ps, against 350 ps. The north outputs then fail at about 400 ps of
       insertion.
     - One AO222 level for rate and scan mux, LVT or SLVT root and trunk on
       M5 and M6, stall gates in place of leaf buffers, and the insertion
       budget in the Plan, section Clock trees.
     - clock tree trial (flow run), latency from ``ck_txf`` and ``ck_txh`` at
       SS and north output slack in FULL
     - run planned
   * - DR-3
     - major
     - Flits committed at grant and acks crossing in the shared mailbox held
       each replay entry for the round trip plus 3 to 5 flits, so idle flits
       cut the rate to about 459 Gb/s. Counting only sent flits would let a
       numbered flit overwrite an unacknowledged row.
     - Flits numbered at the header stage and counted in the window from
       then on, the ack on a dedicated Gray crossing, and a partner round
       trip of 125 flits at most.
     - ``workload`` at that round trip (476 Gb/s), ``replay`` (NAK of the
       oldest flit with the window full)
     - test planned
   * - DR-4
     - major
     - Slots 12 and 13 of a flit were granted in the cycle in which the
       header stage needed their VC, which gave either a path from the
       arbiter into the CRC trees or a wrong slot map.
     - Grant queue of (VC, row) entries one flit deep, with queue reads
       from its head a flit later in slot order.
     - ``workload`` with two VCs alternating word by word, slot maps checked
       against the word tags
     - test planned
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
     - test planned
   * - DR-6
     - major
     - After flit 10 was lost the partner NAKed it and each of flits 11 to
       137, and each NAK restarted the replay at flit 10, so progress fell to
       about one flit per round trip.
     - One NAK per error at the partner. During a replay a NAK for a flit
       not yet sent again is ignored, and a NAK for a flit already sent again
       restarts the replay there.
     - ``replay`` with a partner that NAKs each out-of-sequence flit, and the
       protocol model with duplicate NAKs
     - test planned
   * - DR-7
     - major
     - The NAK crossed in the status mailbox, whose handshake takes about
       8.25 CK_TX cycles and is busy under credit traffic, so a NAK that
       missed a handshake took about 16 cycles against 10.
     - Dedicated NAK crossing that waits for no other transfer, and the budget of 8.2 cycles
       in the Plan, section NAK latency.
     - ``nak_latency`` (credit words on each CK_FAB cycle, NAKs at all phase
       offsets)
     - test planned
   * - DR-8
     - major
     - With scan flip-flops the ready registers cleared two CK_FAB edges
       after ``rst_fab_n`` fell, so transfers completed in reset and the words
       were lost. With a PHY clock stopped ``tx_valid`` kept its power-up
       value.
     - Non-scan asynchronous-clear reset synchronizers bypassed in scan
       mode, a link reset in each domain fed by both pins, a register reset,
       and asynchronously cleared handshake outputs.
     - ``reset_fab``, ``reset_tx`` (each reset alone in mid-burst), and the
       four-state reset simulation with the PHY clocks off
     - test planned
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
     - test planned
   * - DR-10
     - major
     - SRAM hold of 55 ps plus 8 ps uncertainty, against about 36 ps of
       clock-to-output at FF, needed the SRAM clocks to lead by about 33 ps
       at FF (about 60 ps at SS), which breaks the 80 ps skew limit.
     - SRAM clocks balanced with the registers, and 2 to 3 delay cells on
       each of the 1,744 SRAM inputs, counted in cells, area and path delay.
     - clock tree trial (flow run), per-sink latency and skew at SS and FF
       with the SRAM pins, FF hold at the SRAM pins
     - run planned
   * - DR-11
     - minor
     - A credit limit written after reset had no effect, because the
       counters loaded the default at reset and had no later load point.
     - A limit write adds the difference between the new and the old limit
       to the credit counter.
     - ``config`` (write a limit L, send on VC 0 with no returns, L/4 words
       leave)
     - test planned
   * - DR-12
     - minor
     - Idle flits after a burst repeated the last cumulative ack, which was
       counted as an error every few cycles.
     - An ack equal to the last one changes nothing, and only acks beyond
       the last numbered flit are counted.
     - ``acks`` (a burst, then 1,000 idle cycles, ``ACK_ERRORS`` stays 0)
     - test planned
   * - DR-13
     - minor
     - Half a CK_TXF period is 470.6 ps and one AND2 at SS narrows a high
       pulse by about 4.6 ps, so a timed 470 ps check fails in steady FULL
       operation.
     - The rule is measured in zero-delay simulation with 1 ps resolution
       (half periods of 470 and 471 ps). Pulse width at the cells is left to
       the pulse-width check of sign-off.
     - ``rate_switch`` (all CK_TX pulses over ten switches), and
       ``clock_pulse`` (testbench of the clock mux)
     - test planned
   * - R2-1
     - critical
     - A credit count carried by an idle flit that is lost is not sent again
       while the count of that VC stays the same, so the VC hangs waiting for
       credit.
     - Credit entries rotate through all VCs (Interface specification,
       section Header).
     - ``idle_credit``
     - test planned
   * - R2-2
     - critical
     - With 8-bit numbers an ack that frees a full window of 128 flits
       advances by half the range and is ignored, so the window stays full
       and the link hangs.
     - 12-bit sequence and ack numbers, with the replay index taken from the
       low 7 bits.
     - ``idle_credit``, ``acks``
     - test planned
   * - R2-3
     - major
     - Credit and ack values in a header replayed long after it was built
       can be taken as new ones.
     - 16-bit credit counts, 12-bit acks, and ``link_down`` after
       ``REPLAY_LIMIT`` replays, which bounds the age of a replayed header
       (Plan, section Replayed header age).
     - ``replay``
     - test planned
   * - R2-4
     - major
     - No mode and no simulation checked the timing of the clock mux
       enables.
     - Enables left free in STA, the unselected clock stopped at the mux, and
       each enable checked against its own clock at the AO222 inputs at SS
       and FF.
     - sign-off timing in FULL and HALF, clock gating checks
     - run planned
   * - R2-5
     - major
     - A reset of one domain changed handshake outputs of the other domain
       asynchronously while that domain ran, so its neighbour could see them
       change between clock edges.
     - Each pin clears at once only the handshake outputs of its own side,
       and those of the other side through a synchronizer on a clock edge.
     - ``reset_fab``, ``reset_tx``
     - test planned
   * - R2-6
     - major
     - The fabric port accepted words while the CK_TX half of the queues was
       still in reset.
     - ``fab_in_ready`` held low until a synchronized copy of the CK_TX link
       reset shows release.
     - ``reset_tx`` with the PHY clock stopped
     - test planned
