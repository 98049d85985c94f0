Integration notes
=================

link_tx is delivered as one hard block for the transmit side of a switch port.
Its north edge faces the PHY, its south edge the crossbar, and its west edge
the paired receiver across the port. It is delivered with ``NUM_VC`` = 5, so
``fab_in_ready`` is 5 bits wide, and with 18 scan chains (``NUM_SCAN``). The
outline is a 3:2 rectangle of 243.00 x 162.00 um in the first flow run at
``NUM_VC`` = 5 (Plan, section Floorplan). The block is placed in R0 with the
north edge toward the PHY.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Position
     - Source
   * - CK_FAB
     - ``ck_fab``
     - middle of the south edge
     - chip PLL, 1.0 GHz
   * - CK_TXF
     - ``ck_txf``
     - middle of the north edge
     - PHY word clock, 1.0625 GHz
   * - CK_TXH
     - ``ck_txh``
     - middle of the north edge
     - PHY word clock, 531.25 MHz
   * - CK_SCAN
     - ``ck_scan``
     - east edge
     - test clock, 100 MHz, shift only

The clock trees start at the block pins, and their insertion delay (up to
350 ps) is part of the block timing model. In the clock-tree trial at
``NUM_VC`` = 8 the CK_TX insertion reached 350.4 ps in FULL and 357.7 ps in
HALF, and CK_FAB 186 ps (estimates). The HALF figure is over the limit, and
the changes planned to recover it are given in the Plan, section Clock trees.

Both PHY clocks must run from a write to ``CONTROL.rate_half`` until the
switch completes, because each clock drives the enable synchronizer of its own
side of the mux. The clock that is not selected may be stopped at other
times.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 44

   * - Edge
     - Ports
     - Clock
     - Budget
   * - north
     - ``tx_data``, ``tx_valid``
     - CK_TX
     - valid at the PHY pin by 60% of the CK_TX period after the clock edge
       at the block clock pin (565 ps in FULL, 1,129 ps in HALF)
   * - south
     - ``fab_in_valid``, ``fab_in_vc``, ``fab_in_cfg``, ``fab_in_data``
     - CK_FAB
     - input delay 450 ps
   * - south
     - ``fab_in_ready``, ``fab_in_cfg_ready``, ``cfg_rsp_valid``,
       ``cfg_rsp_data``
     - CK_FAB
     - output delay 500 ps
   * - west
     - ``st_valid``, ``st_data``
     - CK_FAB
     - input delay 550 ps
   * - east
     - ``rst_fab_n``, ``rst_tx_n``
     - none
     - asynchronous
   * - east
     - ``scan_mode``
     - none
     - static, high only in test
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - CK_SCAN
     - shift at 100 MHz

The south and west budgets count from the mean clock arrival at the port
registers. The north budget counts from the clock edge at the block pin and
is met at the block pins. In the clock-tree trial the north outputs met it by
only 6.1 ps in FULL (estimate). The north edge should therefore abut the PHY,
and any wire between the two must be allowed for by the top.

Resets and link restart
-----------------------

``rst_fab_n`` and ``rst_tx_n`` are active low and may be asserted at any time.
Either of them restarts the link, as the Interface specification, section
Resets, describes. Only ``rst_fab_n`` returns the registers to their reset
values, so the ``CREDIT_LIMIT`` registers must be written again after it,
with the buffer that the far receiver has for each VC.

The partner link must be restarted with either reset. That covers the far
receiver, the far transmitter, and the paired receiver that drives the status
bus. Each cumulative field is compared with the last value taken, so an end
that keeps its old counts would ignore the restarted counts of the other end
as old values. If the far end leaves reset after the block, the flits sent in
the meantime are lost and are sent again by the replay timer.

Partner link
------------

The block relies on the partner link for the following.

* The far receiver sends one NAK per error. A NAK names the first flit that
  the receiver needs, and the flits out of sequence behind it are not NAKed
  again.
* The ack of a flit reaches the west pins within 125 flit times of the first
  word of that flit leaving the north pins (500 CK_TX cycles, about 470 ns at
  full rate). With a longer round trip the window fills and idle flits are
  sent (Plan, section Window).
* A VC streaming alone at full rate needs about 144 flits of buffer at the far
  receiver (Plan, section Counter widths).
* Both directions of the link run at the same rate. The age bound of a
  replayed header rests on it.

Link management above the block must watch ``STATUS.link_down``. The bit is
set after ``REPLAY_LIMIT`` replays in a row with no ack advance, and also when
the flits sent by one age check are still unacknowledged at the next, 2,048
CK_TX cycles later (Interface specification, section Transmission). Only a
link reset clears it. Software that changes the replay registers must keep
``REPLAY_TIMEOUT`` above 512 cycles, the round trip of a full window, and
``(REPLAY_LIMIT + 1) x REPLAY_TIMEOUT`` below 6,144 cycles. The reset values
(1,024 and 4) give 5,120.

The paired receiver sends status words on any CK_FAB cycle, with no
back-pressure. It sends kind 0 words with the acks, NAKs and freed slots of
the far receiver, and kind 1 words with the values that our headers carry for
the reverse link (Interface specification, section Status input). Because the
fields are cumulative, a word may repeat or skip values. The NAK latency of 10
CK_TX cycles counts from the cycle in which the NAK word is taken at the west
pins. Status words are ignored while the CK_FAB link reset is asserted.

Routing and power
-----------------

The block routes signals on M1 to M7. M8 and M9 over the block carry only its
power grid. Every third M7 track over the block is left free for crossbar
buses. The block M7 tracks are vertical at x = 0.016 + 0.064k um from the
block origin, and the free ones are those with k divisible by 3, at
x = 0.016 + 0.192j um. The block origin must lie on the top M7 grid (a
multiple of 0.064 um from the top origin), so these tracks line up with top
tracks. The LEF abstract leaves them open.

The supply pins ``VDD`` and ``VSS`` are on M9. The static IR-drop limit of
2.5% per rail covers the block from its M9 pins. The drop in the top grid
adds to it and must be budgeted at the top. The 16 SRAM macros account for
52 mW. The standard-cell power comes from the workload run.

Over the die of the first flow run at ``NUM_VC`` = 5 the free tracks are 1,266
of 3,797. The block joins its M6 and M8 power straps with
via stacks on the other tracks, with short M7 landings only, so no M7 strap
crosses a free track.

What the block needs from the top
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Requirement
   * - PHY clocks
     - ``ck_txf`` and ``ck_txh`` at the middle of the north edge, both running
       during a rate switch
   * - fabric clock
     - ``ck_fab`` at the middle of the south edge
   * - resets
     - ``rst_fab_n`` and ``rst_tx_n``, with the partner link restarted by
       either of them
   * - status bus
     - ``st_valid`` and ``st_data`` from the paired receiver, on CK_FAB
   * - round trip
     - 125 flits at most, from the north pins to the west pins
   * - link management
     - ``STATUS.link_down`` watched, and the link reset after it
   * - placement
     - R0, north edge against the PHY, origin on the top M7 grid
   * - routing
     - over the block only on the free M7 tracks
   * - power
     - ``VDD`` and ``VSS`` to the M9 pins, within the top share of the IR
       drop
   * - test
     - ``scan_mode`` low in operation, and ``ck_scan``, ``scan_en`` and the 18
       chains of ``scan_in`` and ``scan_out`` connected to the test controller
       (4 on CK_FAB, 14 on CK_TX)

Hand-off views
--------------

The views are built by make from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - layout of the block, macros included
   * - LEF abstract
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on
       M1 to M9 with the free M7 tracks left open
   * - Liberty
     - timing model of the block at SS and FF for each mode, clock insertion
       included
   * - netlist
     - Verilog netlist of the routed block, scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for FULL, HALF and SHIFT
