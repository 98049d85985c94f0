NAK bursts at half rate
=======================

Release 1.5 lost or delayed the restart of a replay when NAKs came on
consecutive CK_FAB cycles at half rate. The Interface specification (section
Status input) allows a status word on every CK_FAB cycle, and section
Transmission requires a NAK of a flit already sent again in a replay to
restart it within 10 CK_TX cycles. The mend changes ``nak_sync`` and
``replay_ctrl``, so the block is laid out again (run record "Release 1.6").

Fault
-----

``nak_sync`` handed ``replay_ctrl`` one NAK per CK_TX cycle. At half rate
CK_TX runs at 531.25 MHz, so NAKs on consecutive CK_FAB cycles queued
behind each other, and each waited for every NAK ahead of it. Once 8 were
written and not yet seen read in CK_FAB, ``status_in`` dropped the next one
and counted it in ``NAK_ERRORS``. A rate switch, which stops CK_TX, did the
same. Late copies ahead of the NAK of a flit already sent again therefore
delayed its restart past the bound, or lost it.

Mend
----

The queue holds 32 NAKs, and every waiting NAK, up to 8, is offered to
``replay_ctrl`` in one CK_TX cycle. Row ``r`` sits in bank ``r mod 8``, so the
8 rows from the read pointer on hold one row of each bank and each bank
register picks from 4 rows. A registered mark tells which banks hold the
older rows. ``replay_ctrl`` checks every offered NAK against one range (a
sent flit outside a replay, a flit already sent again during one) with one
add for each, and acts on the oldest that qualifies. Every later NAK of the
same cycle would find the replay waiting for its first flit and change
nothing. A Gray read pointer that moves by up to 8 steps cannot be
synchronized, so each row has a release toggle that returns to CK_FAB
through its own synchronizer. The Plan (section NAK queue) derives the size.

Tests
-----

The unit bench ``nak_burst`` drives ``link_tx`` at its ports at half rate
(``NUM_VC`` 5 and 16, ``REPLAY_TIMEOUT`` 1400, ``REPLAY_LIMIT`` 15). A NAK of
flit 521 starts a replay, and once 521 and 522 have been sent again, 9 or 14
late copies naming flits 510 to 520 come on consecutive CK_FAB cycles before
a NAK of 521.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 RTL (31aacd0)
     - Mended RTL (43657b5)
   * - ``+copies=1``
     - PASS
     - PASS, restart at CK_TX edge 7
   * - ``+copies=9``
     - FAIL, no restart, ``NAK_ERRORS`` 0 to 1
     - PASS, restart at edge 7
   * - ``+copies=14``
     - FAIL, ``NAK_ERRORS`` 0 to 3
     - PASS, restart at edge 9, ``NAK_ERRORS`` 0
   * - ``+copies=9 +switch``
     - FAIL, no restart, ``NAK_ERRORS`` 0 to 1
     - PASS
   * - ``+bad_restart``
     - FAIL
     - FAIL (as it must)

The edge count starts at the CK_FAB edge that takes the NAK word, and the
restart of edge 9 includes the rest of the flit in progress. In the switch
run the burst falls between the ``CONTROL`` write and the stop of CK_TX, not
inside the stop.

The unit bench ``cdc_nak`` now sends bursts of 8 and 24 NAKs on consecutive
CK_FAB cycles at both rates, and bursts of 24 across a 12 ns stop of CK_TX,
with the latency bound counted from the first edge after a stop. On the
release 1.5 ``nak_sync`` its HALF run lost 113 of 986 NAKs. On the mended
one every NAK arrived at both rates, in order, with at most 19 of the 32 rows
in use, and the worst latency was 2,823 ps at full rate and 5,646 ps at half
rate against bounds of 6,528 and 14,056 ps.

Not checked
-----------

Each ``nak_burst`` run has one fixed phase between the clocks and one
traffic pattern. No bench stops CK_TX for longer than 12 ns, and the rate
switch gap behind the Plan's size of the queue is an estimate from the clock
mux's synchronizers.
