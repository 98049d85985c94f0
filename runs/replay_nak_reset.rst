Replay, NAK and reset faults
============================

Four faults of release 1.3 were found in simulation at its ports, against the
Interface specification (sections Transmission, Status input and Resets) and
the requirement that no port accepts a transfer while the logic behind it is
in reset. Each now has a unit bench that fails on the release 1.3 RTL
(commit a1f32ca) and passes on the mended RTL (commit 3ee4310). The mends
change logic, so the block is laid out again (run record "Release 1.4").

Faults and mends
----------------

A replay could start one flit past the newest flit that had left the pins.
A timer replay took its first flit from the current ack while its guard, the
sent count, was the previous cycle's, so an ack of every flit in the decision
cycle put the start at the newest flit plus one. A waiting replay also moved
its start up to the ack as acks arrived, with no stop at the newest flit.
The end of a replay is found by equality with its last flit, so such a
replay read 4,095 rows of old flits, and after a reset it sent a flit of the
old link. ``replay_ctrl`` now takes the timer's first flit from the previous
cycle's ack, which pairs with the sent count, and a waiting replay keeps its
first flit, whose row is not rewritten before it ends.

``nak_sync`` took a NAK only while no other was crossing, so a NAK within
about five CK_FAB cycles of the one before was neither passed on nor counted.
It is now a queue of 8 NAKed flits with Gray-coded pointers. Every NAK reaches
``replay_ctrl`` in order, and one that finds the queue full is counted in
``NAK_ERRORS``. Release 1.6 enlarged it to 32 NAKs offered up to 8 at a time
(run record "NAK bursts at half rate").

A ``rst_fab_n`` pulse between two CK_TX edges reached the CK_TX side only
after the capture flop had been released and the pulse had passed two
synchronizer stages, so for two edges the CK_TX side ran the old link and
``rate_ctrl`` could end a rate switch and raise ``tx_valid``. The pin now
clears a three-stage reset synchronizer in CK_TX, which holds the CK_TX link
reset from the fall to the third edge after the rise, as the capture flop
and its synchronizer did on the release.

``fab_in_ready`` was loaded with 0 at the first edge at which the CK_FAB link
reset was already high, so one word was taken into a queue in reset. The
CK_FAB link reset now follows ``fab_in_ready`` by one CK_FAB edge on the
``rst_tx_n`` path, and ``fab_in_ready`` falls on the same edge as before.

A first form of the last two mends passed ``rst_tx_n`` to CK_FAB through a
reset synchronizer as well and cleared ``fab_in_ready`` at once. The top
testbench failed two tests on it (commit 4c19458). In ``reset_tx`` the
fabric driver holds its word through ``rst_tx_n`` and the configuration
writes that must carry on in that reset queue behind it, so the run timed
out with every ready low. In ``config`` the two-stage CK_TX synchronizer let
``tx_valid`` rise at the 14th CK_TX edge after the release, one edge before
the specification allows. The form above keeps both timings of the release.

Benches
-------

``bash tests/unit/rules_run.sh`` builds and runs the four benches with Icarus
Verilog 13 (``RTL=`` names another copy of rtl/). ``make unit`` runs them
with the others. Each bench also has a run on a wrong checker input that
must print FAIL.

.. list-table::
   :header-rows: 1

   * - Bench
     - Rule checked
     - Release 1.3 RTL (a1f32ca)
     - Mended RTL (3ee4310)
   * - ``replay_range``
     - every replayed row holds a flit from the first flit decided to the
       newest flit sent
     - 23 of 59 runs fail, 429 errors
     - 59 of 59 pass
   * - ``cdc_nak``, FULL and HALF
     - every NAK gives one ``nak_valid`` with its flit, in order, within
       8 CK_TX periods less one CK_FAB period
     - FULL 265 of 578 NAKs lost, HALF 219 of 442
     - every NAK delivered, worst 2,821 ps (FULL) and 7,329 ps (HALF)
   * - ``reset_pulse``
     - ``tx_valid`` low from the fall of ``rst_fab_n`` to the 15th CK_TX
       edge after the rise, and the next flit numbered 0
     - 17 of 51 runs fail
     - 51 of 51 pass
   * - ``reset_ready``, ``NUM_VC`` 5 and 16
     - no ready high at an edge at which its side's reset is asserted
     - 30 of 61 runs fail (150 and 480 errors)
     - 61 of 61 pass

Lines from the release 1.3 RTL:

.. code-block:: text

   ERROR: timer, ack of flit 344 102 cycles after the ack of flit 343: replay reads row 89 (flit 217), outside flits 344 to 344
   ERROR: hold, NAK 2 cycles into the hold, acks 1 cycles later: replay reads row 2, not written since the link reset, outside flits 1 to 1
   ERROR: NAK of flit 3470 taken at 675500 ps never came out at 686460 ps
   ERROR: rst_fab_n low for 700 ps, 14159 ps into the rate switch gap: tx_valid high after CK_TX edge 2 since rst_fab_n rose at 2507.097 ns (2 since it fell), before edge 15 at 2509.648 ns
   ERROR: rst_tx_n low 63 ps after a CK_FAB edge for 12000 ps: fab_in_ready[0] high at the CK_FAB edge while the CK_FAB link reset is asserted (edge at 157.500 ns)

The unit benches that instantiate the changed units follow their ports.
``cdc_mailbox`` now expects both of two close NAKs in order, and its planted
fault drops a NAK while another is crossing. Its check that a return record
is under 40 CK_FAB cycles old measured from the record's last change, so a
count that rested longer failed when it moved. The age is now measured from
the count's change (commit 4c19458). ``fab_status`` drives the queue's full
flag and expects the lost NAKs in ``NAK_ERRORS``.

The top testbench passed 18 of 18 tests on commit 3ee4310 (``make bench``),
and ``make mutants`` passed lock, design, bench, coverage and mutants there.

Not covered
-----------

No bench sends the NAK case of the Interface specification end to end at the
top level, from two status words to the restarted replay. ``replay_range``
models the frame and CRC stages, and numbers flits at the frame stage rather
than in ``flit_packer``. ``reset_pulse`` runs at ``NUM_VC`` 5 only, and the
new benches run in Icarus only.
