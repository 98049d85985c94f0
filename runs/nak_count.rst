Replay counts of waiting restarts
=================================

Release 1.7 counted two replays in ``NAK_REPLAYS`` when two NAKs of flits
already sent again came a few CK_FAB cycles apart, although the replay
restarted once. The Interface specification (section Registers) counts
"replays started or restarted by a NAK", and section Transmission makes the
second NAK a late copy, since the first one has restarted the replay at a
flit that the second does not follow. The mend changes ``replay_ctrl``, so
the block is laid out again (run record "Release 1.8").

Fault
-----

A restart during a replay waits in ``restart_pending`` for the end of the
flit in progress and keeps its target. A second NAK that arrived in that
time raised ``nak_restart`` again, and ``cnt_nak_replays`` counted it,
although ``restart_take`` was low and nothing changed. Whether both NAKs
reached CK_TX in one cycle or in two depended on the CK_TX phase, so the
count was right in some runs and one too high in others.

The same holds for a timer expiry that finds a restart waiting, which can
happen when ``tx_hold`` keeps a replay between two flits for longer than
``REPLAY_TIMEOUT``, and for the count of replays in a row that sets
``link_down`` at ``REPLAY_LIMIT``. No bench drives the timer case.

Mend
----

``NAK_REPLAYS`` and ``TIMER_REPLAYS`` count a restart only when no restart
is waiting, and the replays-in-a-row count steps on ``restart_take`` in place
of ``restart`` (commit 2cb3af4).

Tests
-----

The unit bench ``nak_count`` drives ``link_tx`` at its ports (``NUM_VC`` 5
and 16, ``REPLAY_TIMEOUT`` 1400, ``REPLAY_LIMIT`` 15). Acks are held, a NAK
of flit A starts a replay, and once A to A+3 have been sent again two NAKs
name A+1 and A, with a status word between them that repeats the ack and
the NAK count. The bench checks that the replay restarts once, at the first
flit named, that every resent flit's first word equals its first send, and
that ``NAK_REPLAYS`` rises by exactly one while ``NAK_ERRORS`` and
``TIMER_REPLAYS`` stay.

.. list-table::
   :header-rows: 1

   * - Run (both VC counts)
     - Release 1.7 RTL (845637f)
     - Mended RTL (2cb3af4)
   * - FULL, 2 cycles apart
     - FAIL, ``NAK_REPLAYS`` 1 to 3
     - PASS, 1 to 2
   * - HALF, 2 cycles apart
     - FAIL, 1 to 3
     - PASS
   * - FULL, 1 cycle apart
     - FAIL, 1 to 3
     - PASS
   * - FULL, 3 cycles apart
     - PASS (the restart has happened before the second NAK)
     - PASS
   * - HALF, 1 cycle apart
     - PASS (both NAKs reach CK_TX in one cycle)
     - PASS
   * - HALF, 3 cycles apart
     - FAIL, 1 to 3
     - PASS
   * - A first, then A+1, FULL and HALF
     - FAIL, 1 to 3
     - PASS
   * - ``+bad_count`` (expects 2 more), FULL and HALF
     - PASS, since it counts 2 more
     - FAIL (as it must)

The restart flit and the resent headers were right on both RTLs. Only the
count differed.
