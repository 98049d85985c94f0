Integration notes
=================

link_tx is the flit-mode link transmitter of one switch port, delivered as a
flat ASAP7 hard block with 16 SRAM macros. It takes 64-byte words from the
crossbar on CK_FAB and sends 256-byte flits to the PHY on CK_TX, one 512-bit
word per cycle. It is built with ``NUM_VC`` = 5, so ``fab_in_ready`` is 5 bits
wide, and with 18 scan chains (``NUM_SCAN``).

The figures below come from the final database of the release 1.1 run,
which built release 1.1 with ``make signoff`` from a fresh clone of commit
1e3356b (RTL of commit f34d972), as described in the record Release 1.1 run.
Its sign-off run reads ``SIGNOFF PASS link_tx: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. A figure marked "release 1.1 run,
sign-off" comes from that sign-off run, and one marked "release 1.1 run,
clock table" from ``make clocks-final`` on the same database. The other
labels name the script or make target that was run on that database or on
copies of it.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Value
     - Source
   * - die
     - 243.81 x 162.54 um (39,628.9 um2), origin at the lower left corner
     - release 1.1 run, sign-off
   * - core
     - 241.65 x 160.38 um (38,755.8 um2), 1.08 um margin on each side
     - release 1.1 run, sign-off
   * - cells
     - 54,638 placed, 8,174.6 um2 of cell area
     - release 1.1 run, sign-off and SLVT share script
   * - replay SRAMs
     - eight ``fakeram_256x128`` (16.72 x 84.0 um) in the middle band
     - Plan, section Macro placement
   * - queue register files
     - eight ``fakeregfile_128x64`` (8.36 x 33.6 um) in one row toward the
       south edge
     - Plan, section Macro placement

The wide edges face north and south. The north edge faces the PHY, the south
edge the crossbar, and the west edge the paired receiver across the port. The
east edge carries the resets and the test pins. The block is placed in R0
with its north edge toward the PHY.

Ports
-----

Signal pins sit on the die edge on routing tracks, on M5 (0.024 x 0.192 um)
on the north and south edges and on M4 (0.192 x 0.024 um) on the west and
east edges.

.. list-table::
   :header-rows: 1
   :widths: 9 7 70 14

   * - Edge
     - Layer
     - Pins
     - Count
   * - north
     - M5
     - ``tx_data[511:0]``, each 128-bit lane over its pair of replay SRAMs
       with bit 0 at the west end, then ``tx_valid``, ``ck_txf`` and
       ``ck_txh`` at the middle
     - 515
   * - south
     - M5
     - ``fab_in_data[511:0]`` with bit 0 at the west end, on both sides of
       the middle, ``fab_in_valid``, ``fab_in_vc[3:0]``, ``fab_in_cfg`` and
       ``ck_fab`` at the middle, ``cfg_rsp_valid``, ``cfg_rsp_data[31:0]``,
       ``fab_in_cfg_ready`` and ``fab_in_ready[4:0]`` at the west end
     - 558
   * - west
     - M4
     - ``st_valid``, ``st_data[63:0]``, below the replay SRAMs
     - 65
   * - east
     - M4
     - ``rst_fab_n``, ``rst_tx_n``, ``ck_scan``, ``scan_mode``, ``scan_en``,
       ``scan_in[17:0]``, ``scan_out[17:0]``
     - 41

The functions of the ports are given in the Interface specification, section
Ports.

Budgets
^^^^^^^

The table gives the maximum input or output delay that the constraints set
outside the block in each mode. Every minimum delay is 0. In FULL, CK_TX is
CK_TXF (941.176 ps) and in HALF it is CK_TXH (1,882.353 ps). In SHIFT every
port budget counts from the mean arrival of CK_SCAN.

.. list-table::
   :header-rows: 1
   :widths: 28 20 17 17 18

   * - Ports
     - Reference
     - FULL
     - HALF
     - SHIFT
   * - ``fab_in_valid``, ``fab_in_vc``, ``fab_in_cfg``, ``fab_in_data``
     - CK_FAB, mean arrival
     - input 450 ps
     - input 450 ps
     - input 2,500 ps
   * - ``fab_in_ready``, ``fab_in_cfg_ready``, ``cfg_rsp_valid``,
       ``cfg_rsp_data``
     - CK_FAB, mean arrival
     - output 500 ps
     - output 500 ps
     - output 2,500 ps
   * - ``st_valid``, ``st_data``
     - CK_FAB, mean arrival
     - input 550 ps
     - input 550 ps
     - input 2,500 ps
   * - ``tx_data``, ``tx_valid``
     - CK_TX, edge at the clock pin
     - output 376.5 ps
     - output 752.9 ps
     - output 2,500 ps
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - CK_FAB, mean arrival
     - 400 ps
     - 400 ps
     - 2,500 ps
   * - ``scan_in[17:4]``, ``scan_out[17:4]``
     - CK_TX, mean arrival
     - 376.5 ps
     - 752.9 ps
     - 2,500 ps
   * - ``rst_fab_n``, ``rst_tx_n``
     - none
     - 1,000 ps maximum delay
     - 1,000 ps maximum delay
     - held high
   * - ``scan_mode``, ``scan_en``
     - none
     - held low
     - held low
     - held high

"Mean arrival" means that the delay counts from the clock arrival at one
reference register, the register whose clock latency lies nearest the mean
latency of all registers of that clock (SRAMs left out). The constraints pick
it on the database they are read on. Measured from the edge at the block
clock pin, a budget therefore starts later by the mean register latency in
the table of section Clocks (for example 183.1 ps for CK_FAB at SS, release
1.1 run, clock table).

The north outputs are the exception. The PHY samples at its own pins, so
their budget counts from the CK_TX edge at ``ck_txf`` or ``ck_txh``. Data
must be valid at the PHY pin by 60% of the CK_TX period after that edge
(564.7 ps in FULL, 1,129.4 ps in HALF), and the constraints check this at
the block pins. The north outputs met it by 16.5 ps in FULL and 555.9 ps
in HALF at SS (release 1.1 run, clock table). The north edge should therefore
abut the PHY, and any wire between the two must fit in the FULL margin.

Each ``tx_data`` output is driven by a port buffer within 1.9 um of its pin
(flow/port_buffers.tcl, from commit 1e3356b), a BUFx4 for 487 of them and a
BUFx4f or BUFx6f for the other 25. Their registers still lie in the replay
band, so the wire from register to pin runs inside the block, ahead of the
port buffer. The other outputs are driven from within 10 um of their pins,
except ten ``scan_out`` pins, which BUFx2 cells of the scan stitch drive from
11.8 to 20.4 um (release 1.1 run, ``make output-wires``).

The reset pins assert asynchronously and are released through synchronizers,
so they carry no port budget and no hold check.

The constraints assume the following environment in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Assumption
   * - ``ck_fab``, ``ck_txf``, ``ck_txh``, ``ck_scan``
     - driven by ``BUFx8_ASAP7_75t_R``
   * - other inputs
     - driven by ``BUFx4_ASAP7_75t_R``
   * - every output
     - 4 fF load

Partner link
^^^^^^^^^^^^

The block relies on the partner link for the following (Interface
specification, sections Status input and Transmission).

* The paired receiver drives ``st_valid`` and ``st_data`` on CK_FAB and may
  send a word on every CK_FAB cycle, with no back-pressure. Kind 0 words carry
  the acks, NAKs and freed slots of the far receiver, and kind 1 words the
  values that our headers carry for the reverse link.
* The far receiver sends one NAK per error. A NAK names the first flit it
  needs, and the flits out of sequence behind it are not NAKed again.
* The ack of a flit reaches the west pins within 125 flit times (500 CK_TX
  cycles) of the first word of that flit leaving the north pins. With a
  longer round trip the 128-flit window fills and idle flits are sent.
* Both directions of the link run at the same rate. The age bound of a
  replayed header rests on it.
* A VC streaming alone at full rate needs about 144 flits of buffer at the
  far receiver (Plan, section Counter widths, estimate). The reset value of
  ``CREDIT_LIMIT`` is 2,048 slots (146 flits).

The first replayed word leaves the north pins within 10 CK_TX cycles of the
NAK word being taken at the west pins, plus the rest of the flit in progress.

Link management above the block must watch ``STATUS.link_down``, which only
a link reset clears. Software that changes the replay registers must keep
``REPLAY_TIMEOUT`` above 512 CK_TX cycles and ``REPLAY_LIMIT x
REPLAY_TIMEOUT`` at most 4,096 cycles. The reset values give 4,096.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 24 15 15

   * - Clock
     - Pin
     - Position
     - Source
     - Period
     - Uncertainty, setup and hold
   * - CK_FAB
     - ``ck_fab``
     - middle of the south edge
     - chip PLL, 1.0 GHz
     - 1.000 ns
     - 30 ps, 8 ps
   * - CK_TXF
     - ``ck_txf``
     - middle of the north edge
     - PHY word clock, 1.0625 GHz
     - 941.176 ps
     - 28 ps, 8 ps
   * - CK_TXH
     - ``ck_txh``
     - middle of the north edge
     - PHY word clock, 531.25 MHz
     - 1,882.353 ps
     - 56 ps, 8 ps
   * - CK_SCAN
     - ``ck_scan``
     - east edge
     - test clock, shift only, 100 MHz
     - 10 ns
     - 100 ps, 8 ps

CK_FAB is asynchronous to the PHY clocks, and every crossing between them is
synchronized inside the block. CK_TX is the output of the glitch-free rate
mux (``tx_clock_mux``), which selects ``ck_txf`` or ``ck_txh`` and makes no
CK_TX pulse shorter than half a CK_TXF period in operation. A fall of
``rst_tx_n`` and a change of ``scan_mode`` can cut the CK_TX phase in
progress (interface specification, sections Resets and Scan). With
``scan_mode`` high the mux and the scan mux at the CK_FAB root take
``ck_scan`` instead.

The clock trees start at the block pins. Their insertion delay must be 350 ps
or less at SS, mux included, and the skew of a domain 80 ps or less over all
its sinks, SRAM clock pins included. The table gives the latency midway
between early and late, on the routed database with extracted wires (release
1.1 run, clock table). The SRAM pins' figures are estimates, because the SRAM
views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 16 14 15 8 8 15 8 8

   * - Domain
     - Sinks
     - SS, min to max
     - SS skew
     - SS mean
     - FF, min to max
     - FF skew
     - FF mean
   * - CK_TX in FULL, from ``ck_txf``
     - all 6,095
     - 262.0 to 321.0 ps
     - 58.9 ps
     - 287.3 ps
     - 173.6 to 231.0 ps
     - 57.3 ps
     - 191.9 ps
   * -
     - 6,079 registers
     - 262.0 to 318.0 ps
     - 55.9 ps
     - 287.3 ps
     - 173.6 to 229.7 ps
     - 56.0 ps
     - 191.9 ps
   * -
     - 16 SRAM pins
     - 283.4 to 321.0 ps
     - 37.6 ps
     - 298.2 ps
     - 191.5 to 231.0 ps
     - 39.4 ps
     - 207.2 ps
   * - CK_TX in HALF, from ``ck_txh``
     - all 6,095
     - 259.5 to 318.5 ps
     - 58.9 ps
     - 284.8 ps
     - 171.7 to 229.0 ps
     - 57.3 ps
     - 189.9 ps
   * -
     - 6,079 registers
     - 259.5 to 315.4 ps
     - 55.9 ps
     - 284.8 ps
     - 171.7 to 227.7 ps
     - 56.0 ps
     - 189.9 ps
   * -
     - 16 SRAM pins
     - 280.9 to 318.5 ps
     - 37.6 ps
     - 295.7 ps
     - 189.6 to 229.0 ps
     - 39.4 ps
     - 205.2 ps
   * - CK_FAB
     - all 1,556
     - 165.0 to 206.5 ps
     - 41.5 ps
     - 183.2 ps
     - 108.0 to 151.1 ps
     - 43.1 ps
     - 125.3 ps
   * -
     - 1,548 registers
     - 165.0 to 206.5 ps
     - 41.5 ps
     - 183.1 ps
     - 108.0 to 151.1 ps
     - 43.1 ps
     - 125.3 ps
   * -
     - 8 SRAM pins
     - 190.6 to 197.1 ps
     - 6.5 ps
     - 194.3 ps
     - 128.0 to 135.5 ps
     - 7.5 ps
     - 132.2 ps

``make rate-switch-sta`` checks the enables at the mux against their own
clocks and measures the CK_TX high and low phases at the mux output and at
every register and SRAM clock pin under it, for each mode at SS and FF. It was
run on the final database of the release 1.1 run. Every enable check is met.
The closest is the setup of the full-rate enable at SS, met by 12.9 ps with
the derates of the constraints. HALF and SHIFT keep every phase above the
limit of 470 ps. In FULL the low phase is short at both corners, because the
mux and the buffers of the tree delay the falling edge more than the rising
edge. The table gives the shortest high and low phase of each group in FULL,
high first.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 20 24

   * - Corner
     - Figure
     - Mux output
     - Registers
     - SRAM pins (estimate)
   * - SS
     - bound, derated
     - 461.33, 435.53 ps
     - 432.68, 374.35 ps
     - 440.70, 374.69 ps
   * - SS
     - nominal, no derates
     - 488.75, 452.42 ps
     - 496.88, 429.59 ps
     - 503.22, 429.68 ps
   * - FF
     - bound, derated
     - 462.89, 451.31 ps
     - 443.76, 407.41 ps
     - 446.94, 408.05 ps
   * - FF
     - nominal, no derates
     - 479.49, 461.69 ps
     - 483.32, 445.69 ps
     - 486.48, 445.45 ps

A bound takes the early arrival of the edge that closes a phase and the late
arrival of the edge that opens it, and the nominal figure takes both edges
late. The shortest nominal low phase at a register, 429.59 ps at SS, is at the
clock pin of ``u_tx_output.tx_data[92]``. Of the 41.00 ps lost on the way from
``ck_txf``, the mux accounts for 13.50 ps and the leaf buffer for 11.00 ps.

The clock mux ECO of release 1.2 (document "Clock mux ECO") replaces the
AO222 by a NAND2 for each source into a NAND3. On the release 1.2 run's
database (run record "Release 1.2 run") the nominal low phase in FULL is
469.99 ps at SS and 469.83 ps at FF at the mux output, and 450.38 and
454.18 ps at the register pins. The NAND pair delays CK_TX by about 12 ps
more than the AO222 from ``ck_txf`` and about 21 ps more from ``ck_txh``
(first ECO run, run record "Clock mux ECO"), so the worst insertion at SS
is 335.0 ps in FULL and 340.6 ps in HALF in the release 1.2 run, with skew
at 58.9 ps. A top that balances to this block
must use the figures of the database it receives.

Rate switch
^^^^^^^^^^^

The rate is selected by a register. A switch runs as follows (Interface
specification, sections Registers and Transmission).

#. Software writes ``CONTROL.rate_half`` (address 0x01, bit 0) through the
   configuration port, 1 for HALF and 0 for FULL. A write followed within
   40 CK_FAB cycles by another may be replaced by it, so that only the later
   value acts. Apart from that case, a write equal to the rate in use, or to
   the rate being switched to, starts nothing, and a write during a switch is
   held and acted on when the switch completes.
#. The flit in progress finishes and ``tx_valid`` falls. The mux stops the
   old clock before it starts the new one, and ``tx_valid`` rises on the
   next flit. No flit is lost, repeated or reordered.
#. The switch completes within 64 CK_TXH cycles (120.5 ns) of the write
   being taken, and the switch of a held write within 64 CK_TXH cycles of the
   completion of the switch before it. ``STATUS.switching`` (bit 2) is high
   while it runs and ``STATUS.rate_half_active`` (bit 1) still gives the old
   rate. Both bits change together at completion. Because ``STATUS``
   reaches CK_FAB up to 40 CK_FAB cycles after the event, the switch is known
   to be complete when a read returns ``switching`` low and
   ``rate_half_active`` at the new rate.

The worst of 16 switches in the bench run ``rate_switch`` took 22.3 CK_TXH
cycles (release 1.1 run, sign-off).

Both ``ck_txf`` and ``ck_txh`` must run from the write until such a read,
because each PHY clock drives the enable synchronizer of its own side of the
mux, and the new enable rises only after the old one is seen low. ``ck_fab``
must run as well, since the write and the status read pass through CK_FAB.
The PHY must accept ``tx_valid`` low between flits during a switch.

Resets
------

``rst_fab_n`` and ``rst_tx_n`` are active low and may fall at any time,
asynchronously. Each of them alone resets the link in both domains. The
queues are emptied, the credits reload from the limits, sequence numbers
restart at 0 and the replay buffer is emptied. Only ``rst_fab_n`` also
returns the registers and the CK_FAB counters to their reset values
(Interface specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - At the ports
   * - ``rst_fab_n`` falls
     - ``fab_in_ready``, ``fab_in_cfg_ready`` and ``cfg_rsp_valid`` fall at
       once. ``tx_valid`` falls at the first or second rising CK_TX edge
       after the fall if CK_TX runs.
   * - ``rst_tx_n`` falls
     - ``tx_valid`` falls at once and ``fab_in_ready`` within 3 CK_FAB
       cycles. Configuration reads and writes carry on.
   * - both pins high again
     - The CK_TX side leaves reset first. ``tx_valid`` rises no earlier
       than the 15th rising CK_TX edge after the later pin rises.
       ``fab_in_ready`` rises only once the CK_FAB side has seen the CK_TX
       side out of reset, so it stays low while the selected PHY clock is
       stopped.
   * - first cycle with a ready high
     - The transfer is taken as usual.

No order of the two pins is required. Configuration requests are taken from
the first cycle with ``fab_in_cfg_ready`` high, which does not wait for
CK_TX. After ``rst_fab_n`` every ``CREDIT_LIMIT`` register holds its reset
value of 2,048 slots and must be written again with the buffer that the far
receiver has for each VC. A limit write adds the difference between the new
and the old limit to the credit of its VC, so it may also come after traffic
has started.

The partner link must be restarted with either reset, meaning the far
receiver, the far transmitter and the paired receiver that drives the status
bus. Each cumulative field is compared with the last value taken, so an end
that keeps its old counts would ignore the restarted counts of the other end.
Status words are ignored while the CK_FAB link reset is asserted. If the far
end leaves reset after the block, the flits sent in the meantime are lost and
are sent again by the replay timer.

Scan
----

All flip-flops except those listed below are ASAP7 scan flip-flops (SDFH),
stitched by location into 18 chains. A chain holds flip-flops of one domain
only, so no lockup latches are needed. Chains 0 to 4 hold the CK_FAB
flip-flops and chains 5 to 17 the CK_TX flip-flops, and each chain runs from
``scan_in[n]`` to ``scan_out[n]`` on the east edge. On the final database the
chains hold 384 to 434 flip-flops, 7,609 in all (release 1.1 run, scan
shift simulation through all 18 chains).

The flip-flops of ``tx_clock_mux``, the reset synchronizers and the
asynchronously cleared handshake registers (``fab_in_ready``,
``fab_in_cfg_ready``, ``cfg_rsp_valid``, ``tx_valid``) are not scanned, and
the SRAMs are not in the chains.

SDFH has only an inverted output, so each flip-flop inverts the shifted data.
A chain returns its pattern inverted at ``scan_out`` when its flip-flops and
any inverters on it are odd in number, and the scan shift simulation counts
both.

The test controller drives the pins as follows (Interface specification,
section Scan).

* ``scan_mode`` is static and high only in test. It takes every flip-flop
  clock from ``ck_scan``, bypasses the reset synchronizers and holds both PHY
  clock enables low, so the functional clocks have no effect, running or
  stopped. In operation ``scan_mode`` and ``scan_en`` must be low, as the
  FULL and HALF constraints assume.
* ``scan_en`` high shifts. With ``scan_en`` low the flip-flops capture on
  ``ck_scan``, but capture is not timed, and a test must mask the flip-flops
  that take data from the other side (Interface specification, section
  Scan): the first stage of every synchronizer between CK_FAB and CK_TX,
  ``u_mailbox.forward_tx``, ``u_mailbox.return_fab`` and
  ``u_nak_sync.nak_seq_tx``.
* Shift runs at 100 MHz, with a quarter of the period (2,500 ps) left to the
  tester on each side of every data port, counted from the mean CK_SCAN
  arrival. Both reset pins are held high while shifting.
* A reset in scan mode must hold both pins low together for at least 4
  ``ck_scan`` cycles. From the first ``ck_scan`` edge with ``rst_fab_n``
  high the configuration port works on ``ck_scan`` in place of CK_FAB.

Power
-----

The supply pins ``VDD`` (power) and ``VSS`` (ground) are the M9 straps of the
block grid, vertical, 0.8 um wide, in pairs every 10.8 um. The sign-off IR
analysis fed ``VDD`` over 22 and ``VSS`` over 23 M9 pin shapes (release 1.1
run, sign-off).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 22 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - over the whole core, down to the SRAM supply pins on M4
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - over the whole core
   * - M7
     - landings
     - 0.032 x 0.072
     - none
     - under the M6 to M8 via stacks only
   * - M8
     - horizontal
     - 1.2
     - 10.8
     - each strap over an M6 strap of its own net
   * - M9
     - vertical
     - 0.8
     - 10.8
     - supply pins

M6 is joined to M8 by stacks of VIA67 and VIA78 every 0.54 um along each M8
strap. Each stack sits on an M7 track that is not kept free for the top, with
a short M7 landing, so no M7 strap crosses a free track.

The specification's static IR-drop limit is 2.5% on each rail inside the
block, counted from the M9 pins with ideal supplies. The block dropped 2.09%
on ``VDD`` (14.7 mV) and 2.12% on ``VSS`` (14.9 mV) at 170.82 mW at TT
(release 1.1 run, sign-off). The drop in the top grid adds to it and must be
budgeted at the top.

The power and IR figures are estimates. The sign-off adds the specification's
``macro_mw`` (4.0 mW for each ``fakeram_256x128``, 2.5 mW for each
``fakeregfile_128x64``) to each macro's Liberty power, so the 16 macros count
for 121.8 mW in all (release 1.1 run, sign-off). That is more than the 52 mW
that the requirements give the macros. The standard-cell activity comes from
the workload run without cell delays, so glitch power is left out.

The top should budget 169.95 mW for the block at TT under the workload,
121.8 mW of it in the macros (release 1.3, power recovery run, sign-off).
The standard cells leak 0.568 mW at SS, 0.075 mW at TT and 0.047 mW at FF,
and the macros' views give 2.06 mW at every corner, because they are
typical only (run record "Power recovery"). Release 1.3 changes only
threshold flavours, so the pins, the views' clock latencies and the
routing over the block are those of release 1.2.

Routing over the block
----------------------

The block routes signals on M1 to M7. M8 and M9 over the block carry only its
power grid and are closed to the top. Every third M7 track over the block is
kept free for the crossbar buses of the top.

The M7 tracks are vertical at x = 0.016 + 0.064k um from the block origin.
The free ones are those with k divisible by 3, at x = 0.016 + 0.192j um, over
the whole die height. Inside the block each is covered by a routing blockage
one wire wide, and the LEF abstract leaves each open with the M7 spacing on
both sides. The block origin must lie on the top M7 grid, a multiple of
0.064 um from the top origin, so that the free tracks line up with top
tracks.

Hand-off views
--------------

``make views`` writes the views from the final database and GDS, and ``make
views-check`` checks them. Both were run on copies of the final database and
GDS of the release 1.1 run, with the scripts of commit 091a094 (release 1.1
run, views check), and ``make views-check`` passed. The views were written,
and the SDC and SPEF read cleanly in every mode and corner, with the worst and
total negative slacks at SS of the final database. The abstract check passed,
with all 1,179 signal pins on their stated edges and layers and all 1,270
free M7 tracks open. Both netlists, read back against the LEF masters, match
the database in every instance, connection and port. ``link_tx_pg.v`` holds
all 175,069 instances with their 350,138 supply pins, none off its rail, and
``link_tx.v`` the 54,654 instances with signal pins.

The views of release 1.2 come from the ECO database of the release 1.2 run
(``make eco-views``, with the patched mode files), and ``views-check``
passed on them with the same bounds: 0.92 ps at most between a model and
flat timing, 1,270 of 1,270 free M7 tracks open, and 174,887 instances
with supply pins and 54,546 with signal pins, each matching the database
(run record "Release 1.2 run", section Views).

The timing-model check passed in all nine files. The largest difference
between a model and flat timing is 0.92 ps (hold at ``st_data[63]`` in SHIFT
at SS), and at an output 0.33 ps. The clock-to-output of ``tx_data[0]``, which
missed by 3.82 to 5.82 ps on the views of the release run (release 1.0, commit
b8a671d), is now 0.30 to 0.33 ps earlier in the models than in flat timing
(466.85 against 467.15 ps rising in FULL at SS). Its driver is now the port
buffer 1.6 um from the pin (release 1.1 run, ``make output-wires``), where on
the release run's database it was a buffer 94.9 um away. The models carry one
clock-to-output per output, from the latest arrival, so hold at the top reads
up to 27.3 ps optimistic against the earliest flat arrival (14.8 to 17.0 ps at
FF). The models carry no derate, and the top applies its own.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``link_tx.gds``
     - the final GDS. The SRAM macros have no layout in the kit, so their
       cells are empty.
   * - database
     - ``link_tx.odb``
     - the final OpenROAD database
   * - netlist
     - ``link_tx.v``, ``link_tx_pg.v``
     - Verilog of the routed block with the scan chains stitched. The first
       leaves out the cells without signal pins (fill, decap, tap), and the
       second keeps every instance and the supply pins.
   * - SPEF
     - ``link_tx_SS.spef``, ``link_tx_TT.spef``, ``link_tx_FF.spef``
     - one extraction with the kit's extraction rules and its via
       resistances, under each corner's name. ASAP7 has one set of
       extraction rules.
   * - SDC
     - ``link_tx_full.sdc``, ``link_tx_half.sdc``, ``link_tx_shift.sdc``
     - each mode's constraints as read on the final database with the SS
       parasitics and written out whole. Each port budget names its
       reference register, the one nearest the mean clock arrival at SS.
   * - Liberty
     - ``link_tx_<mode>_<corner>.lib``, for FULL, HALF and SHIFT at SS, TT
       and FF
     - timing model of the block from the written netlist, SPEF and SDC,
       with the clock trees included. It is made without the driving cells
       of the constraints, using the input slew that each driving cell gives
       at that corner.
   * - LEF abstract
     - ``link_tx.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, and
       obstructions over the whole die on M1 to M9. These leave open a
       window of the layer spacing around each signal pin, 1.0 um around
       each M9 supply pin, and each free M7 track with its spacing. On M1 to
       M7 the obstructions carry the design-rule width of one wire.

The checks are the following.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Command
     - What fails it
   * - reading
     - ``make views``, for each mode and corner
     - a sourced file in the written SDC, a warning while reading the
       netlist, SPEF or SDC, a loaded driver without parasitics, or at SS a
       worst or total negative slack of setup or hold that differs from the
       final database's with the mode's constraints by more than 0.05 ps or
       0.1%, whichever is larger
   * - timing models
     - ``make views-check``, for each mode and corner
     - a missing figure, or a difference of more than 3 ps between the model
       in a bench netlist and flat timing of the netlist with its SPEF, on 19
       sampled ports in FULL and HALF and 8 in SHIFT. Both sides take the
       same boundary (an ideal clock edge at the clock pins, the driving
       cells of the inputs, zero port delays, 4 fF on the outputs, no
       derate). The figures are
       setup and hold slack at inputs and the latest arrival at outputs.
       The earliest output arrival is listed but not held to the tolerance,
       because the model has one clock-to-output arc per output.
   * - abstract
     - ``make views-check``
     - a signal pin off its edge or layer of the table in section Ports,
       other than 515 pins on the north edge or 558 on the south edge,
       ``tx_data`` or ``fab_in_data`` not rising from bit 0 at the west end,
       a supply pin off M9 or of the wrong use, an obstructed free M7 track,
       any area of a metal layer neither obstructed nor pin access, any GDS
       metal outside the abstract's shapes, a pin shape with no GDS metal, or
       a GDS whose top cell is not ``link_tx`` alone
   * - netlists
     - ``make views-check``
     - a warning or error while reading ``link_tx_pg.v`` or ``link_tx.v``
       against the LEF masters, a supply pin of ``link_tx_pg.v`` off its
       rail, or an instance, master, connection, supply pin or port of
       ``link_tx_pg.v`` that differs from the database. ``link_tx.v`` is
       held to the same comparison, without the cells that have no signal
       pins and without the supply pins.

``make views-check`` runs every check and fails if any of them failed. The
netlists check failed, as it should, on a copy of the release 1.0 run's
views in which one filler's VDD was tied to VSS in ``link_tx_pg.v`` and one
inverter input moved to another net in ``link_tx.v``, and passed on the
unedited copy.

Known weaknesses
----------------

The following limits of the sign-off evidence concern the top.

* The SRAM views are typical only, so every path through an SRAM and every
  clock figure at an SRAM pin is an estimate. The SRAM delays carry a 10%
  derate either way, and their setup and hold checks are 10% larger (55 ps
  against the views' 50 ps).
* Power and IR drop are estimates on the macro power basis given in section
  Power.
* One set of RC rules serves the slow and the fast corner, so the SPEF views
  differ only by name.
* The DRC deck ran on 85 of the die's 425 windows, and ASAP7 has no LVS
  deck. The sign-off traced the metal and vias of the GDS to the cells' pins
  and extracted no device (release 1.1 run, sign-off).
* Equivalence was checked with ``scan_en`` low only, and the scan outputs
  were not compared. The scan path is covered by the scan shift simulation.
* In scan mode ``rst_tx_n`` does not clear ``tx_valid`` at once, and each
  reset pin resets only its own side. The Interface specification, section
  Scan, states this, and the bench run ``config`` checks it (Design review,
  row V-3), which passed in the release 1.1 run's sign-off.
* In FULL the CK_TX low phase at the register clock pins is 429.59 ps at SS
  and 445.69 ps at FF without derate, under the 470 ps that the rate switch
  keeps in simulation, because every cell of the mux and tree falls more
  slowly than it rises (release 1.1 run, ``make rate-switch-sta``).
  Sign-off's pulse-width check passes. A top that needs the CK_TXF duty
  cycle at the registers must allow for 41 ps of distortion.
* 507 of the 512 ``tx_data`` registers are placed beside the SRAM read data
  in the replay band, not next to their pins, 58.3 um from them on average
  and 113.2 um at most (release 1.1 run, ``make output-wires``). The wire
  from register to port buffer lies inside the block and takes part of the
  north outputs' budget, which they meet by 16.5 ps in FULL at SS (section
  Budgets).

The open weaknesses of the flow matter only if the block is built again. The
load split before an ECO route has no proved slew margin for another run
(277.9 ps worst at SS against 320 ps, release 1.1 run, sign-off). A hold
miss found by the last rounds at FF would be routed again with no setup round
after it. Every ECO round that changes a cell routes most nets again.
