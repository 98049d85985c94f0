One VC alone
============

A VC streaming alone holds at most ``DEPTH`` queue rows, and each row goes
round a loop before it is read again. The row is granted and read, the read
pointer crosses to CK_FAB, the fabric writes the next word into it, and the
write pointer crosses back to the arbiter. At 9 to 16 VCs ``DEPTH`` is 8, so
one VC alone can move only 8 words per trip round that loop. These runs
measure the resulting rate in simulation at ``NUM_VC`` 5, 8, 9, 12 and 16.

Runs
----

Both benches were run at commit 29a9153 with Icarus
Verilog 13.0, by

.. code-block:: sh

   FLOW_HOME=/opt/orfs/flow sh tests/unit/run_one_vc.sh 5 8 9 12 16

The script builds each bench with ``-P <bench>.NUM_VC=n`` and offers 500
words on VC 0 alone (``+vcs=1 +words=500``). Every other VC is idle.
500 words take 2,000 credit slots, below the reset ``CREDIT_LIMIT`` of 2,048,
so credit never binds, whether or not returns arrive. The partner acks at
most 20 flits (top) or 200 cycles (pipeline) behind, so the 128-flit window
never closes. The whole-top bench (``tests/unit/tx_top_smoke_tb.sv``)
contains ``link_tx`` itself with its fabric ingress, queue and pointer
crossings, fed at one word per CK_FAB cycle (1 GHz), with CK_TXF at 941 ps.
The pipeline bench (``tests/unit/tx_pipeline_tb.sv``) contains the CK_TX
half only. Its own queue model writes on CK_TX, skips every 17th cycle and
sees each pointer after a fixed 5 cycles.

``tests/unit/tx_pipeline.py`` checks every flit and computes the rate as
the ``one_vc`` and ``top_one_vc`` tests do. The units between the start of
the second data flit and the start of the last are counted, at 256 bits
each, over that span in CK_TX cycles of 1/1.0625 GHz. Full rate is therefore
1,792 bits per 4 cycles, 476.0 Gb/s (Plan, section Throughput). Every run
delivered all 500 words in order, with no replay and no credit error.

Results
-------

.. list-table:: One VC alone, 500 words, commit 29a9153
   :header-rows: 1

   * - ``NUM_VC``
     - ``DEPTH``
     - Bench
     - Words offered
     - Cycles
     - Payload (Gb/s)
     - Of full rate
   * - 5
     - 16
     - whole top
     - 500
     - 568
     - 476.0
     - 100.0%
   * - 8
     - 16
     - whole top
     - 500
     - 568
     - 476.0
     - 100.0%
   * - 9
     - 8
     - whole top
     - 500
     - 788
     - 344.1
     - 72.3%
   * - 12
     - 8
     - whole top
     - 500
     - 788
     - 344.1
     - 72.3%
   * - 16
     - 8
     - whole top
     - 500
     - 788
     - 344.1
     - 72.3%
   * - 5, 8
     - 16
     - pipeline
     - 500
     - 568
     - 476.0
     - 100.0%
   * - 9, 12, 16
     - 8
     - pipeline
     - 500
     - 828
     - 326.2
     - 68.5%

At 9, 12 and 16 VCs each bench sends its data flits on the same cycles with
the same units, because the one-VC path depends on ``NUM_VC`` only through the
partition depth. At 5 and 8 VCs every flit is full. At 9 to 16 VCs, 165 of the
flits between the first and the last data flit in the top bench are not
full. A longer run at
``NUM_VC`` 16 (2,000 words, ``+cycles=8000``) gave 343.9 Gb/s (72.2%) in the
top bench and 327.6 Gb/s (68.8%) in the pipeline bench, so the 500-word
figures are not start-up effects. That run relies on the bench's credit
returns. In the pipeline bench it sent exactly the same words with
``+slots=4095`` as with the default 2,048 slots.

The whole-top figure is the one for the design, because it has the real
pointer crossings. At 344.1 Gb/s a lone VC moves 0.63 words per CK_TX
cycle, so its 8 rows take about 12.7 cycles to go round the loop, against
the Plan's estimate of about 10. The Plan's "about 75%" is therefore
optimistic by about 3 points, and 347 Gb/s (72.9%) is about 3 Gb/s above
the measured rate. The pipeline bench is slower still because its queue
model adds the every-17th-cycle gap and a fixed 5-cycle crossing each way.

Several VCs at 16 VCs
---------------------

A few runs beyond one VC were made at ``NUM_VC`` 16 with the same build.
The pipeline bench reached 476.0 Gb/s with 2, 8 and 16 VCs offered
(``+vcs=3``, ``255`` and ``65535``, 100 words each). The whole-top bench
did not. It gave 344.1 Gb/s with 2 VCs (500 words each), 346.3 Gb/s with 8
and 346.4 Gb/s with 16 (100 words each), while its ``top_stream`` test
reaches full rate with 8 VCs at ``NUM_VC`` 8. That bench's fabric stream
keeps a word on one VC until that VC is ready, in a fixed round robin.

The whole-top bench at ``NUM_VC`` 16 with ``+vcs=65535`` was run again on the
RTL of commit 43657b5 (100 words each, 4,000 cycles). It gave 346.7 Gb/s
(629 data flits, 487 of them not full). Its sender waited on a VC that was
not ready in 797 of the 2,360 CK_FAB cycles from the first word taken to the
last, and over CK_FAB cycles 300 to 2,300 the arbiter was free to grant and
found no VC to serve in 573 of 2,125 CK_TX cycles. The queues therefore ran
empty behind the one VC that the sender held, and the figure belongs to that
bench's traffic. Why that VC was not ready was not traced further.

The Plan's statement on several VCs (section VC count) rests on port-level
runs at ``NUM_VC`` 16 with ``CREDIT_LIMIT`` 4095 for each VC, a partner that
acknowledges each flit within 20 CK_TX cycles and frees slots within 10, and
a word offered on every CK_FAB cycle. With all 16 VCs fed, over 10,000 flits,
or with 2 or 3 VCs fed, over 5,000 flits, and the words of the VCs offered in
turn, they carried 476.0 Gb/s with no idle and no partly filled flit. A
sender that holds each word and picks its VC at random sends runs of words of
one VC, and those runs carried 459.6 Gb/s with 2 VCs and 473.7 Gb/s with 3.
These runs are not among this repository's benches.

Not run
-------

``tb/link_tx_tb.sv`` was not used. Its ``NUM_VC`` is a local parameter of
5, and its ``workload`` test offers every VC, so it cannot show one VC
alone. Its 476.09 Gb/s for that test divides by its own 941 ps CK_TXF
period, not by 1/1.0625 GHz, so it reads 0.09 Gb/s above the rate defined
here. No run was made with returns stopped beyond the 2,048-slot limit.
