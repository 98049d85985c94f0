Plan
====

link_tx is the transmit side of one port of a 64-port scale-up switch. Words
of 64 bytes arrive from the crossbar on CK_FAB and are written into
virtual-channel (VC) queues. On CK_TX a credit arbiter grants queued words to
VCs that hold credit at the partner, a packer places them in 256-byte flits
with a header, a CRC-64 and FEC check bytes, and the flits leave at the north
edge as one 512-bit word per cycle. Each data flit is also written into a
replay buffer and kept there until the partner acknowledges it. A NAK or a
replay timer expiry sends the stored flits again from the flit named.

The accounting follows the RHiNET-3/SW switch paper ("RHiNET-3/SW: 10Gbps/port
8x8 network switch for LASN", sections 4.1.3 and 4.1.4). The sender spends
per-VC credits that the receiver returns as it frees buffer space, and
numbered flits stay in the replay buffer until a cumulative ack frees them.
Everything seen at the ports and registers is given in the Interface
specification.

The block is built flat in ASAP7 as one level (``link_tx``) with 16 SRAM
macros, and runs at 1.0625 GHz. It is delivered with ``NUM_VC`` = 5, which
synthesized to 47,661 cells in the NUM_VC sizing run, nearest the planned
48,000, and to 47,971 cells at the frozen RTL (release 1.1 run).
Figures marked as estimates rest on placement parasitics, on the typical-only
SRAM views or on the plan itself. Every measured figure names the run that
made it.

Data flow
---------

The fabric stream is registered at the south edge. Data words are written
into a shared buffer of eight two-clock 128x64 register files
(``fakeregfile_128x64``), each holding one 64-bit slice of each word. Each VC
has a fixed partition of ``DEPTH`` rows. The register files are written on
CK_FAB and read on CK_TX, so the data crosses between the clock domains inside
the macros and only the per-VC pointers cross in logic, Gray coded.
Configuration requests are split off at the input registers and go to the
register block.

The 512-bit input data register has no enable and loads on every CK_FAB
cycle, because the enable, fanned out to 512 flip-flops, made the worst CK_FAB
path. The queue write and the configuration request read it only in the cycle
after a transfer. The cost is switching power: the register and the data pins
of the register files follow ``fab_in_data`` in cycles without a transfer too.

On CK_TX the arbiter grants at most one word per cycle, round robin among the
VCs that have a queued word and at least 4 slots of credit. Each word is
granted one cycle before its queue read is issued, and the packer places it
in two 32-byte units. The header in word 0 carries the unit map of the whole
flit. That map is captured when word 0 is aligned, by which time every unit of
the flit has been granted and read. The header, the CRC and the FEC are then
computed on the word stream, and each data flit is written into the replay
buffer on its way to the output registers.

The paired receiver reports on the status bus (CK_FAB) what the partner has
acknowledged, NAKed and freed, and the values that our headers must carry for
the reverse link. Credit returns and register values reach CK_TX through a
mailbox. The ack and the NAK have dedicated crossings that do not wait for the
mailbox, because the NAK latency and the window budget cannot afford its
handshake.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - ``fab_ingress``
     - CK_FAB
     - input registers, split of data and configuration words, per-VC write
       pointers and ready bits, queue write, drop of illegal tags
   * - ``vc_queue``
     - both
     - eight ``queue_ram`` wrappers of ``fakeregfile_128x64`` (write on
       CK_FAB, read on CK_TX) and the Gray-coded pointer crossings
   * - ``cfg_regs``
     - CK_FAB
     - registers, CK_FAB counters, read responses
   * - ``status_in``
     - CK_FAB
     - status register and decode, advance checks, per-VC credit returns,
       latest ack, NAK capture, stored values for our headers
   * - ``ack_sync``
     - both
     - Gray counter that steps toward the latest cumulative ack once per
       CK_FAB cycle
   * - ``nak_sync``
     - both
     - queue of 32 NAKed flits in 8 banks, with a Gray-coded write pointer
       and a release toggle for each row. Up to 8 waiting flits, one from
       each bank, are registered on CK_TX each cycle and reach
       ``replay_ctrl`` together, with the older banks marked.
   * - ``mailbox``
     - both
     - toggle-handshake crossings of held values (registers and credit
       returns to CK_TX, counters and status bits back to CK_FAB)
   * - ``credit_arbiter``
     - CK_TX
     - per-VC credit counters, snapshot differences of the credit returns,
       eligibility, round-robin grant
   * - ``flit_packer``
     - CK_TX
     - queue read address, skid register, slot alignment (4:1 rotation per
       128-bit lane with a holding register), unit map, header build,
       sequence numbers, idle flits, credit entry rotation
   * - ``crc64``
     - CK_TX
     - CRC-64 over bytes 0 to 239, one 512-bit word per cycle
   * - ``fec_encoder``
     - CK_TX
     - three interleaved GF(2^8) codes, two check bytes each
   * - ``replay_ctrl``
     - CK_TX
     - window, ack and NAK handling, replay timer, age check, replay read
       sequencing, ``link_down``
   * - ``replay_buffer``
     - CK_TX
     - eight ``replay_ram`` wrappers of ``fakeram_256x128`` in two banks
   * - ``tx_output``
     - CK_TX
     - normal or replay select, output registers, ``tx_valid``
   * - ``rate_ctrl``
     - CK_TX
     - rate switch sequence at a flit boundary
   * - ``tx_clock_mux``
     - PHY clocks
     - glitch-free CK_TXF and CK_TXH mux with the scan mux, and its enable
       synchronizers
   * - ``fab_clock_root``
     - CK_FAB
     - scan mux at the CK_FAB root
   * - ``link_reset``, ``reset_sync``, ``clock_gate``, ``sync_bit``
     -
     - link resets of both domains, and wrappers for reset synchronizers,
       clock gates and synchronizers

Pipeline
--------

The CK_TX pipeline is divided into three groups, each behind its own stall
clock gate (``u_fetch_gate``, ``u_align_gate`` and ``u_frame_gate``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Group
     - Stages
   * - fetch
     - arbiter grant, queue read address
   * - align
     - queue read data at the SRAM outputs, slot alignment
   * - frame
     - header stage to the output word, CRC and FEC included
   * - ungated
     - skid register, replay buffer and replay control, output registers

The arbiter loop (credit compare, grant) closes in one CK_TX cycle of
941 ps. A queued word is seen straight from the queue pointers rather than
from a register, to save a cycle on the loop through the fabric. The credit
return sums are formed two stages ahead, so the credit loop holds one adder
and a multiplexer.

The word stream has a fixed latency, so word 3 of a flit reaches the output
select after its CRC and FEC bytes are complete. Data or idle is decided at
the header stage. A flit is idle when it has no payload unit, when 128 flits
are outstanding, or after ``link_down``. Data flits take consecutive 12-bit
sequence numbers at that stage, and the replay index is the low 7 bits of the
sequence number.

Stalls
^^^^^^

The normal pipeline stands still during a replay and at a flit boundary
under ``tx_hold`` (rate switch). Fetch stops one edge before align. The read
already inside the queue SRAM when a stall starts is caught in one 512-bit
skid register and handed to the align stage when the stall ends. When 128
flits are outstanding, fetch and align stand still while the header stage
sends idle flits, and the waiting data flit follows once the window opens.

An earlier plan granted a whole flit ahead into a grant queue of (VC, row)
entries. With the real pointer crossings a one-VC stream through that queue
did not reach full rate, so grants are made one word at a time.

Replay
^^^^^^

The replay buffer holds 128 flits in eight single-port 256x128 SRAMs, in two
banks of four. Word ``w`` of flit ``s`` is written into bank ``w[0]`` at row
``{s[6:0], w[1]}``, and each 128-bit lane of the word goes to one macro of
that bank. A word is written at the edge at which it enters the output
register. The first replay read is issued at the edge at which word 3 (bank 1)
enters, and reads word 0 (bank 0), so the last write before a replay and the
first replay read use different banks.

On a NAK or timer replay the flit in progress at the output finishes first.
The replay buffer then feeds the output select with the stored words, CRC and
FEC included. A replay runs from the flit named to the newest flit that has
left the pins. Flits that are numbered but still inside the pipeline have not
been written into the replay buffer, so a replay must not reach them. The
replay timer runs only while a flit that has left the pins is unacknowledged,
for the same reason. The replay rules are those of the Interface
specification, section Transmission. ``replay_ctrl`` applies the rule for late
NAKs because only it knows how far a replay has gone. ``status_in`` checks
acks and NAKs against the last ack and a Gray-coded copy of the next sequence
number, counts the errors, and passes on only valid ones.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - Period
     - Setup uncertainty
   * - CK_FAB
     - ``ck_fab``
     - chip PLL, asynchronous to the others
     - 1.000 ns
     - 30 ps
   * - CK_TXF
     - ``ck_txf``
     - PHY word clock, full rate
     - 0.941 ns
     - 28 ps
   * - CK_TXH
     - ``ck_txh``
     - PHY word clock, half rate
     - 1.882 ns
     - 56 ps
   * - CK_SCAN
     - ``ck_scan``
     - test pin, shift only
     - 10 ns
     -

Hold uncertainty is 8 ps for all clocks. CK_TX is the output of
``tx_clock_mux`` and is CK_TXF or CK_TXH. The three modes share one routed
database. Its ECO rounds repair each mode and corner on that one database,
each in a session of its own (run record "Second pass, ECO rounds").

.. list-table::
   :header-rows: 1

   * - Mode
     - CK_TX
     - Checks
   * - FULL
     - CK_TXF
     - setup and hold at SS, hold at FF
   * - HALF
     - CK_TXH
     - setup and hold at SS, hold at FF
   * - SHIFT
     - CK_SCAN (``scan_mode`` high)
     - hold at FF

SS is 0.63 V and 100 C, with 5% OCV on cells and nets.

Clock mux
^^^^^^^^^

``tx_clock_mux`` is one AO222-class gate whose three terms are ``ck_txf`` with
its enable, ``ck_txh`` with its enable, and ``ck_scan`` with ``scan_mode``. It
is built from plain gates and flip-flops rather than integrated clock-gate
cells, because OpenSTA passes no clock edge through an ASAP7 clock gate whose
enable is held at 1. Each PHY clock has an enable synchronizer, clocked on the
falling edge of that clock. An enable rises only after its synchronizer has
seen the other enable low, so the old clock is stopped before the new one
starts. Both enables are held low while ``scan_mode`` is high. CK_FAB has the
same single-gate scan mux at its root (``fab_clock_root``).

Each enable must change only while its own clock is low at the AO222 input.
It is launched on the falling edge of that clock and must settle before the
next rising edge at the gate, which leaves half a period (470 ps for CK_TXF,
941 ps for CK_TXH). The enable flip-flops are placed beside the gate to keep
that path short.

Constraints
^^^^^^^^^^^

In FULL and HALF both PHY clocks are defined on their ports and the enables
are left free, so their timing stays visible. The clock that is not selected
is cut at the mux with ``set_disable_timing`` (B1 to Y in FULL, A1 to Y in
HALF, both in SHIFT). A clock-sense stop was tried first and let the stopped
clock through as data. The unselected clock still clocks its own enable
synchronizer.

Each enable is checked against its own clock at the AO222 inputs with
``set_data_check``, for setup before the rising edge and hold past the falling
edge, at SS and FF. OpenSTA infers no clock gating check on an AO222, so the
data checks stand in for one. Because the enables leave their synchronizers on
the falling edge, the checks carry a multicycle of setup 1 and hold -1. The
enable arcs to the mux output are disabled, so an enable does not reach the
registers as a second clock. The multicycle is backed by the unit bench of the
clock mux (``cdc_tx_clock_mux``) and by the clock pulse test, which saw no
pulse under 470 ps with the enables changing only while their clock is low.

Release 1.2 replaces the AO222 by a NAND2 for each source into a NAND3, as an
ECO on the release 1.1 database (document "Clock mux ECO"). The function and
the enable synchronizers are unchanged. The data checks and their multicycle
move to the B pins of the two NAND2 cells, the clock and enable arcs are cut
at those cells in the same way, and the patched constraints keep OpenSTA's
inferred gating check off them, so each enable still has exactly one setup and
one hold check in every mode.

CK_TXF and CK_TXH are logically exclusive behind the mux. They meet only at
the enable synchronizers, and those paths are bounded by a maximum delay of
941 ps that ignores clock latency, with hold not checked. Crossings between
CK_FAB and CK_TX are bounded in the same way by the shorter period of the two
clocks (941 ps with CK_TXF, 1,000 ps with CK_TXH). No clock groups are set
between the domains. In SHIFT, CK_SCAN is defined on ``ck_scan``, and the PHY
clocks only where they reach the enable synchronizers.

The mux makes no CK_TX pulse shorter than 470 ps. The clock pulse test checks
this in zero-delay simulation with 1 ps resolution on the CK_TX net, with
CK_TXF given half periods of 470 and 471 ps. Pulse width at the cells is
covered by the pulse-width check of sign-off.

Clock trees
^^^^^^^^^^^

The CK_TX insertion delay must be 350 ps or less at SS in both rates, mux
included, and the skew of a domain 80 ps or less over all its sinks, SRAM
clock pins included. The ``ck_txf`` and ``ck_txh`` pins are at the middle of
the north edge. The mux is placed at the middle of the CK_TX sinks rather
than at an edge, and every clock buffer is SLVT. Each SRAM clock pin hangs on
a buffer of its own, so that its latency can be matched to the registers. One
tree carries both rates, so hold at FF is repaired against both PHY clocks.

In the clock-tree trial each of the three stall clock gates drove 1,241 to
1,832 flip-flops through a subtree of its own of 4 to 5 levels. The gates
therefore sit at trunk level, not in place of leaf buffers, and the tree is
balanced by delay buffers of 40 to 60 ps ahead of the ungated registers. The
split below compares the plan budget with the final run of the clock-tree
trial (``NUM_VC`` = 8, FULL, SS, estimate from placement parasitics).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Clock-tree trial, final run
   * - port buffer and mux
     - 90 ps
     - about 119 ps, with no port buffer
   * - balancing ahead of ungated registers
     - none
     - 40 to 60 ps
   * - trunk and distribution
     - 260 ps
     - about 180 ps over 230 x 145 um
   * - total, latest sink
     - 350 ps
     - 350.4 ps (FULL), 357.7 ps (HALF)

FULL is at the limit and HALF misses it by 7.7 ps. The margin is to be
recovered by cloning the stall clock gates down to leaf clusters, so that no
balancing delay is needed (about 50 ps), and by a port buffer on each PHY
clock. The trial and its figures are in the run record "Clock-tree trial at
NUM_VC 8".

In the flow each stall gate is replaced by copies on the same enable, one for
each group of about 128 flip-flops. The groups are taken by SRAM channel or
side of the SRAM band first, so that no copy clocks registers on both sides
of a replay SRAM, and a region of fewer than 64 flip-flops joins the gate's
largest one. A port buffer at the PHY clock pins proved to add 19 ps ahead of
the tree's own root buffer, so the PHY clock pins drive the root buffer
directly. In the release 1.1 run the routed tree reached its registers at
262.0 to 318.0 ps in FULL and 259.5 to 315.4 ps in HALF at SS, and its SRAM
clock pins by 321.0 and 318.5 ps (run record "Clock insertion and skew").

The stall gate copies are RVT, as the clock gate wrapper names them. On the
release 1.6 layout the latest CK_TX registers sat behind seven of them, so
the clock mux ECO stage swaps those seven for their SLVT twins in place
after its route (``ECO_GATE_SWAPS`` in flow/eco.mk). That took CK_TX
insertion at SS from 354.1 to 343.1 ps in FULL and from 356.8 to 345.9 ps
in HALF, and skew from 69.3 to 58.3 ps (run record "Release 1.7 run").

The CK_FAB root is at the middle of the south edge, and its tree covers the
south band only. Its insertion delay must also be 350 ps or less, and its
skew 80 ps or less. In the release 1.1 run it reached 165.0 to 206.5 ps
with a skew of 41.5 ps at SS.

Rate switch
^^^^^^^^^^^

A write to ``CONTROL.rate_half`` crosses to CK_TX through the mailbox.
``rate_ctrl`` then holds the pipeline (``tx_hold``), waits for the flit in
progress to finish, drops ``tx_valid`` and turns off the enable of the old
clock. The enable of the new clock rises once the old one is seen low. When
the new clock runs, the hold is released and ``tx_valid`` rises on the next
flit. The pipeline freezes in place, so no flit is numbered, granted or read
while the switch is under way, and a replay pauses between flits.

The switch must complete within 64 CK_TXH cycles (120.5 ns) of the register
write. The worst case is a switch from HALF to FULL, budgeted below.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
   * - mailbox crossing to CK_TX (40 CK_FAB cycles at most)
     - 40 ns
   * - rest of the flit in progress (4 CK_TXH cycles)
     - 7.5 ns
   * - old enable off (2 CK_TXH cycles)
     - 3.8 ns
   * - new enable on after the old one is seen low (3 CK_TXF cycles)
     - 2.8 ns
   * - hold released and first word registered (2 CK_TXF cycles)
     - 1.9 ns
   * - total
     - 56 ns

The worst switch in the ``rate_switch`` run of the release 1.1 run's
sign-off bench took 22.3 CK_TXH cycles (42 ns).

Resets
------

``rst_fab_n`` and ``rst_tx_n`` are asserted asynchronously and released
through reset synchronizers of two non-scan asynchronous-clear flip-flops.
``scan_mode`` bypasses the synchronizers. The queue pointers, the credit state
and the status values have halves in both domains, so either pin resets the
link in both domains. The behaviour at the ports is given in the Interface
specification, section Resets. It is built from three reset signals.

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - Reset
     - Asserted
     - Released
     - Clears
   * - CK_TX link reset
     - ``rst_tx_n`` at once, ``rst_fab_n`` through a synchronizer on CK_TX
     - both pins high, synchronized on CK_TX
     - CK_TX logic, ``tx_valid``
   * - CK_FAB link reset
     - ``rst_fab_n`` at once, ``rst_tx_n`` through a synchronizer on CK_FAB
     - ``rst_fab_n`` high and a synchronized copy of the CK_TX link reset
       released
     - queue write side, ``status_in``, ``fab_in_ready``
   * - CK_FAB register reset
     - ``rst_fab_n`` at once
     - ``rst_fab_n`` high, synchronized on CK_FAB
     - registers, CK_FAB counters, ``fab_in_cfg_ready``, ``cfg_rsp_valid``

Apart from the synchronizers, only the handshake outputs have asynchronous
clears, and each pin clears at once only the outputs of its own side. The
other side sees that pin through a synchronizer and clears its outputs on a
clock edge. The rest of the logic uses synchronous resets, because the ASAP7
scan flip-flops have no reset pin.

The CK_FAB link reset is released only after the CK_FAB side has seen the
CK_TX link reset released. The CK_TX half of the queues is therefore out of
reset before ``fab_in_ready`` can rise, and with the PHY clock stopped the
fabric port stays closed. Status words are ignored while the CK_FAB link reset
is asserted. After release the mailbox loads a snapshot at once, and the
CK_TX side takes the first snapshot as the base for the cumulative credit
counts.

Floorplan
---------

Outline
^^^^^^^

The block is a 3:2 rectangle, with its wide edges north and south, at 52%
starting utilization. Utilization counts macros and standard cells against the
core area. The floorplan script takes the area of the netlist, divides it by
0.52 for the core, and sets a die height of whole row pairs (0.54 um) plus a
core margin of 1.08 um on each side, with the width at 1.5 times the height.
The macro area is 13,483 um2 (eight 16.72 x 84.0 um replay SRAMs and eight
8.36 x 33.6 um queue register files).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - standard-cell area
     - 6,699.3 um2
     - cell outlines of the synthesized netlist of the frozen RTL, as the
       floorplan script counts them
   * - core
     - 241.65 x 160.38 um (38,755.8 um2)
     - (6,699.3 + 13,483.0) / 0.52, to whole row pairs
   * - die
     - 243.81 x 162.54 um (39,628.9 um2)
     - core and margins, 52.1% starting utilization

The first placement at ``NUM_VC`` = 8 had a die of 247.05 x 164.70 um at 52.1%
starting utilization.

Bands
^^^^^

The data flow runs from south to north, and the core is divided into bands
in that order. The macro rows are fixed in height, and the height left over
(42.78 um) is shared by the strips. The floorplan script gives the north
strip 40% of it and the CK_FAB strip 30%, and then raises each macro row to
the next row boundary on the 0.048 um M4 pitch, so that the SRAM pins are on
tracks. The values below are those of the core above.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Band, north to south
     - Height
     - Contents
   * - north strip
     - 16.98 um
     - logic that the placer spreads out of the middle column (1,995 cells
       in the clean-checkout run, most of them CRC-64 logic), the north
       pins' wires
   * - replay band
     - 86.16 um (84.0 um SRAMs and 2.16 um below the north strip)
     - replay SRAMs, their channels, and the middle column
       (``tx_clock_mux``, CRC, FEC, ``replay_ctrl``, ``rate_ctrl``)
   * - CK_TX strip
     - 9.60 um (the rest)
     - credit arbiter, queue read, slot alignment, header
   * - queue band
     - 33.6 um
     - queue register files, ``status_in`` at the west end, mailboxes and
       crossings
   * - CK_FAB strip
     - 14.04 um
     - input registers, queue write, ``cfg_regs``

Macro placement
^^^^^^^^^^^^^^^

All SRAMs have their signal pins on the west edge on M4 and obstruct M1 to M4.
Each 128-bit lane (one slot of each word) has a pair of replay SRAMs, bank 0
and bank 1, below its quarter of the north edge as far as the middle column
allows, so replay data runs straight up to its output registers. Each pair is
mirrored, with bank 0 in MY on the west, bank 1 in R0 on the east, and a 12 um
channel between their pin edges. The channel holds the hold delay cells, the
SRAM write registers and the read select of that lane.

Lanes 0 and 1 sit flush with the west edge of the core and lanes 3 and 2 with
the east edge. A pair is 45.44 um wide, so the middle column is 59.1 um wide.
It lies below the clock pins and holds the logic that sees all four lanes.

The eight queue register files form one row in the queue band, all in R0,
centred on the core with a 12 um pin channel west of each. Register file ``v``
holds bits ``64v+63`` to ``64v`` of each word.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - north
     - ``tx_data`` (each 128-bit lane over its replay SRAM pair, bit 0 at the
       west end), ``tx_valid``, ``ck_txf`` and ``ck_txh`` at the middle
     - M5
   * - south
     - ``fab_in_data`` (bit 0 at the west end, spread on both sides of the
       middle), ``fab_in_valid``, ``fab_in_vc``, ``fab_in_cfg`` and
       ``ck_fab`` at the middle, ``cfg_rsp_*``, ``fab_in_cfg_ready`` and
       ``fab_in_ready`` at the west end
     - M5
   * - west
     - ``st_valid``, ``st_data``, over the south band next to ``status_in``
     - M4
   * - east
     - ``rst_fab_n``, ``rst_tx_n``, ``ck_scan``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - M4

At ``NUM_VC`` = 5 the north edge has 515 pins and the south edge 558. Over the
die width of 243.81 um that is an average pitch of about 0.47 um on the north
edge (ten M5 tracks) and 0.44 um on the south edge.

Routing layers
^^^^^^^^^^^^^^

Signals are routed on M1 to M7, and M8 and M9 carry only power. The top
reserves every third M7 track over the block for its crossbar buses. The M7
tracks are vertical at x = 0.016 + 0.064k um from the die origin, and the
tracks with k divisible by 3 are covered by routing blockages placed by the
floorplan script over the whole die height, 1,270 of the 3,810 tracks.

Over the SRAMs only M5 to M7 are free, so the vertical buses cross the replay
band on M5 and on the free M7 tracks.

Power grid
^^^^^^^^^^

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the whole
core (over the macros too, down to their M4 power pins), and M8 and M9
straps. Continuous M7 straps would form a wall across every vertical route,
so M6 is joined to M8 by stacks of VIA67 and VIA78 every 0.54 um. Each stack
sits on an M7 track that is not reserved for the top, with an M7 landing just
long enough for the minimum area of the layer. The supply pins (``VDD``,
``VSS``) are on M9.

.. list-table:: Power straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M8
     - horizontal
     - 1.2
     - 10.8
   * - M9
     - vertical
     - 0.8
     - 10.8

Each M8 strap is centred over an M6 strap of its own net, ``VDD`` over the
``VDD`` strap of every second M6 pair and ``VSS`` over the ``VSS`` strap of the
pair between. The first routed pass had M8 at 0.288 um and M9 pairs every
21.6 um, and dropped 3.30% on ``VDD`` and 4.18% on ``VSS`` at sign-off with a
median of about 6 mV. Most of that drop was along the M8 straps between two M9
straps. M8 and M9 carry no signals, so their width costs no routing. With
the straps of the table the release 1.1 run drops 2.09% on ``VDD`` and
2.12% on ``VSS`` (14.9 mV) at 170.82 mW.

Static IR drop must be 2.5% or less on each rail, inside the block. The
analysis takes 4 mW for each 256x128 SRAM and 2.5 mW for each 128x64 register
file (52 mW for the 16 macros), and the standard-cell power from the workload
run. Sign-off adds the locked ``macro_mw`` to each macro's own Liberty power,
121.8 mW for the 16 macros, so its drop rests on more macro power than the
plan's.

Derived sizes and margins
-------------------------

Header bit budget
^^^^^^^^^^^^^^^^^

Each field of the header (Interface specification, section Header) is
counted below. The fields take 120 of the 128 bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - data or idle
     - 1
   * - sequence number
     - 12
   * - reverse-link ack
     - 12
   * - reverse-link NAK count
     - 8
   * - reverse-link NAKed flit
     - 12
   * - two credit entries of VC (4) and count (16)
     - 40
   * - seven unit entries of valid (1) and VC (4)
     - 35
   * - total
     - 120
   * - reserved
     - 8

Counter widths
^^^^^^^^^^^^^^

The widths follow from the traffic of one round trip. At full rate the
partner acknowledges a flit 128 flits after it is numbered, and those 128
flits carry 128 x 14 = 1,792 slots. A cumulative field is taken only when it
advances by less than half its range, so half the range must cover the
largest real advance, and an old value must stay behind by less than half
the range.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Quantity
     - Width
     - Reason
   * - sequence number, ack, NAKed flit
     - 12
     - An ack of a full window advances by 128, well inside the half range of
       2,048. With 8 bits an advance of 128 would be read as old.
   * - replay index
     - 7
     - low bits of the sequence number, one row pair per stored flit
   * - credit count in status words and headers
     - 16
     - 12 bits would cover the 1,792 slots of a round trip. The extra bits
       keep a replayed header of the largest age inside the half range of
       32,768 slots (see Replayed header age).
   * - NAK count
     - 8
     - only tells a new NAK from the last one
   * - ``CREDIT_LIMIT``
     - 12
     - up to 4,095 slots, above the 1,792 of a round trip
   * - arbiter credit counter
     - 13
     - signed, because a lower limit can take the credit below zero

A credit is spent at the grant, about 2 flits before the flit is numbered.
It comes back after the ack round trip plus up to ``NUM_VC``/2 flits of header
rotation at the partner and up to 40 CK_FAB cycles (about 11 flits) in the
mailbox. A VC streaming alone at full rate therefore needs about 144 flits
(about 2,010 slots) of partner buffer at ``NUM_VC`` = 5 (estimate). The reset
value of ``CREDIT_LIMIT`` (2,048 slots, 146 flits) covers it with little to
spare.

Replayed header age
^^^^^^^^^^^^^^^^^^^

A replayed header carries the values from when it was first built, and its
receiver ignores them only while they lag the newest values by less than half
the field range. ``REPLAY_LIMIT`` alone bounds nothing, because an ack that
creeps forward by a flit or two between replays resets the count of replays
in a row. The age is therefore bounded by a check of its own. Every 2,048
CK_TX cycles the flits that had left the pins by the check before the
previous one must be acknowledged, or ``link_down`` is set, so an
unacknowledged flit ends the link 4,096 to 6,144 cycles after it left. No
stored flit is then replayed more than 6,144 cycles (1,536 flit times) after
it left (Interface specification, section Transmission).

With both directions of the link at the same rate, that age gives the
following margins.

.. list-table::
   :header-rows: 1

   * - Field
     - Largest lag
     - Half range
   * - ack (12 bits)
     - 1,536 flits
     - 2,048
   * - slot count (16 bits, 14 slots a flit)
     - 21,504 slots
     - 32,768
   * - NAK count (8 bits)
     - not bounded
     - 128

The NAK count is not covered. After more than 127 NAKs in that time an old
count can read as new, and the NAK it carries names a flit that the partner
still holds unacknowledged or has since freed. At worst that starts a needless
replay, or the NAK is dropped and counted in ``NAK_ERRORS``.

``REPLAY_TIMEOUT`` must exceed the round trip of 512 CK_TX cycles, or the
timer replays flits whose acks are still on the way. The reset value of 1,024
cycles gives a factor of two. For timer replays to run their course before
the age check ends the link, ``REPLAY_LIMIT x REPLAY_TIMEOUT`` must be at
most 4,096 cycles. The reset values give 4,096.

Window
^^^^^^

A flit is numbered at the header stage about 5 CK_TX cycles before its first
word reaches the north pins (estimate). An ack reaches the window and the
timer one flit per CK_FAB cycle, the first flit within 8 CK_TX cycles of its
status word. Each step restarts the timer. The first flit of an ack usually
reaches the window about 5 cycles after the west pins (estimate). Those 10
cycles (2.5 flits) come out of the 128-flit window, so full-rate data flows
without idle flits only if the partner round trip, from the north pins back
to the west pins, stays within 125 flits.

NAK latency
^^^^^^^^^^^

A NAK at the west pins must put the first replayed word on the north pins
within 10 CK_TX cycles, plus the rest of a flit in progress. The budget at
full rate is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - CK_TX cycles
   * - west pin to status register
     - 0.5
   * - NAK capture (one CK_FAB cycle)
     - 1.1
   * - two-stage synchronizer with phase
     - 3
   * - replay pointer load with replay read address
     - 1
   * - SRAM read
     - 1
   * - output select and register
     - 1
   * - register to north pin
     - 0.6
   * - total
     - 8.2

At half rate the CK_FAB part takes fewer CK_TX cycles, so the budget holds
there too. The worst latency in the ``nak_latency`` run of the release 1.1
run's sign-off bench was 8.89 CK_TX cycles, and 9.05 cycles at commit
67de036.

NAK queue
^^^^^^^^^

NAKs may come on every CK_FAB cycle, and at half rate CK_TX is the slower
clock. ``nak_sync`` therefore offers every waiting NAK, up to 8, to
``replay_ctrl`` in one CK_TX cycle, so a NAK never waits behind the ones
before it. The NAKs offered together are judged as if taken one after
another. The oldest that starts or restarts a replay acts, and every later
one would then find that replay waiting for its first flit and change
nothing, so the rest are dropped. The first offered NAK takes the same path as
a single NAK, and the budget above holds.

A row is released when the toggle that the CK_TX side flips for it has been
synchronized back to CK_FAB. The CK_TX side can take up to 8 rows in a cycle,
and a Gray read pointer, which must move one step at a time, could not carry
that. A row is in use from its write until its release is seen in CK_FAB, at
half rate for about 11 CK_FAB cycles: up to three CK_TX cycles to synchronize
the write pointer, one to take the row and up to three CK_FAB cycles for the
toggle. A rate switch stops CK_TX for at most about 6 ns (two falling edges of
the old clock to stop it and two of the new one to start it, estimate), and
the rows written meanwhile are taken within two cycles of the restart. With a
NAK on every CK_FAB cycle fewer than 20 of the 32 rows are therefore in use.
The unit bench ``cdc_nak`` sends bursts of 24 NAKs on consecutive CK_FAB
cycles at both rates, also across a 12 ns stop of CK_TX, and saw at most 19
rows in use with none lost. The queue fills only when CK_TX stops for about
20 ns or more outside a rate switch.

Throughput
^^^^^^^^^^

A flit carries 14 x 16 bytes of payload in four CK_TX cycles, so the payload
rate is 1,792 bits / 4 cycles x 1.0625 GHz = 476 Gb/s at full rate and
238 Gb/s at half rate. A flit holds seven 32-byte units and a word fills two,
so the queue must supply 7 units per 4 cycles (0.875 words per CK_TX cycle).
The fabric side takes one word per CK_FAB cycle (512 Gb/s) and the queue read
side one word per CK_TX cycle, so neither limits the rate. Idle flits are
sent only when no VC can be served, when the window is full, or after
``link_down``. The ``workload`` run measured 476.09 Gb/s and the
``workload_half`` run 238.04 Gb/s.

VC count
^^^^^^^^

``NUM_VC`` is 5 in the delivered design, and 4 to 16 are accepted. Each VC
adds about 1,800 cells (its credit counter and return arithmetic, queue
pointers and their crossings, and stored slot counts), and 5 came nearest the
planned 48,000 cells in the NUM_VC sizing run. ``DEPTH`` is the largest power
of two not above 128 / ``NUM_VC``, so each pointer has a power-of-two range and
a Gray pointer changes one bit per step. Rows above ``NUM_VC`` x ``DEPTH`` are
unused, which at 5 VCs leaves 48 of the 128 rows empty. ``NUM_VC`` changes the
per-VC logic and the partition depth, not the datapath. Throughput does not
change with it, except that at 9 to 16 VCs this holds only for several VCs
together, and one VC alone falls short (table below).

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - ``DEPTH``
     - Rows used
     - One VC alone
   * - 4
     - 32
     - 128
     - full rate
   * - 5 to 8
     - 16
     - 80 to 128
     - full rate
   * - 9 to 16
     - 8
     - 72 to 128
     - 344.1 Gb/s, 72.3%

The figures come from the whole-top unit bench (run record "One VC alone").
At that rate the loop from the read of a row to its rewrite takes about 12.7
CK_TX cycles (8 rows at 0.63 words a cycle), so an 8-word partition lets a lone VC reach only 72.3% of
full rate. Several VCs together reach full rate at any ``NUM_VC`` when the
sender offers their words in turn. At 9 to 16 VCs a run of words of one VC
moves at the rate of one VC alone.

SRAM hold
^^^^^^^^^

The SRAM models have a typical view only, so their timing is derated by 10%
and every figure here is an estimate. The inputs need 55 ps of hold, the views' 50 ps
with the 10% derate on the SRAM checks, plus 8 ps of uncertainty, against about 36 ps of clock-to-output from
a register at FF. Skewing the SRAM clocks to cover the difference would break
the 80 ps skew limit, so the SRAM clocks are balanced with the registers and
the SRAM inputs are given delay cells.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Count
   * - replay SRAMs, 8 x (address 8, data 128, enable 1, write 1)
     - 1,104
   * - queue write side, 8 x (address 7, data 64, enable 1)
     - 576
   * - queue read side, 8 x (address 7, enable 1)
     - 64
   * - total
     - 1,744

The write masks of the register files are tied high and need no repair. The
plan allowed 2 to 3 delay cells on each input. With each SRAM clock pin on a
buffer of its own, the clock-tree trial closed SRAM input hold at FF with one
HB4 cell on 100 to 633 inputs, the SRAM pins staying inside the 80 ps skew.
The delay cells are counted in the cell count and area, and their delay at SS
is counted in the paths into the SRAMs.

North output timing
^^^^^^^^^^^^^^^^^^^

``tx_data`` and ``tx_valid`` must be valid at the PHY pins by 60% of the CK_TX
period after the clock edge at the block clock pin. In FULL that is 565 ps,
less 28 ps of uncertainty, which leaves 537 ps. Up to 350 ps of that is clock
insertion, so about 187 ps remain for clock-to-output and the wire to the pin.
In HALF the same count leaves 1,129 - 56 - 350 = 723 ps. The output
registers are placed beside the SRAM read data, 58.3 um from their pins on
average in the release 1.1 run. The placement repair puts a buffer at the
pin of any port whose own buffer or inverter lies more than 10 um away
(1,114 port buffers in the release 1.1 run), so every ``tx_data`` output is
driven from a buffer at its pin and the long wire lies inside the block,
between the register and that buffer. In the release 1.1 run no output is
driven over more than 20.4 um, and the six over 20 um are ``scan_out`` pins
on buffers of the scan stitch. The output budgets are met with those wires,
the north outputs by 16.5 ps at SS in FULL in the release 1.1 run. A trial
that held the registers in the north strip by a region lengthened the wires
by 20% and missed setup by 179.9 ps before repair at the global route (run
record "Output registers").

Scan
----

Flip-flops are replaced by ASAP7 scan flip-flops and stitched by location
into 18 chains (``NUM_SCAN``). A chain holds flip-flops of one domain only, so
no lockup latches are needed. ``scan_en`` also drives the scan enable of the
stall clock gates, so gated flip-flops shift.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flip-flops per chain
   * - CK_FAB
     - 4
     - 384 to 385
   * - CK_TX
     - 14
     - 433 to 434

The scan stitch of the frozen RTL gives these lengths, 7,609 scan
flip-flops in all.

The following flip-flops are not scanned: those of ``tx_clock_mux``, the
reset synchronizers, and the asynchronously cleared handshake registers
(``fab_in_ready``, ``fab_in_cfg_ready``, ``cfg_rsp_valid``, ``tx_valid``). The
SRAMs are not in the chains. The scan shift simulation (``make
scan-shift``) shifts a walking one and a random pattern through all 18 chains
of the placed netlist and passes at commit 499360f. On the final netlist of
the release 1.1 run it passes as well. Chains of odd length come
out inverted, because the scan flip-flops have only an inverted output.

Power
-----

At TT under the workload the block takes 170.78 mW on the release 1.2
database (release 1.2 run, sign-off). The 16 macros take 121.8 mW of it,
their Liberty power plus the specification's ``macro_mw``. Of the 49.0 mW in
standard cells, the combinational logic takes 19.1 mW, the clock network
15.4 mW and the registers 14.5 mW. Internal energy is 97.6 mW of the
total, switching 18.9 mW and leakage 2.2 mW, most of the leakage in the
macros' views.

Standard-cell leakage is small at TT (0.149 mW) but about seven times
larger at SS (1.016 mW), where three quarters of it sits in the SLVT cells
that timing repair chose. The clock tree's SLVT buffers hold 0.284 mW at SS,
the SLVT combinational cells 0.466 mW and the LVT registers 0.192 mW.

Most combinational cells and registers have setup slack to spare, so the
power recovery swaps them to slower flavours in place after routing and
keeps every wire (run record "Power recovery"). The clock network keeps its
flavours. A register's swap changes its clock pin's load and so moves the
clock edges of every register on its leaf, so each check of the stage holds
every clock arrival within 1 ps of the ECO database and judges the setup
and hold floors with the leaf's registers as candidates. Release 1.3 kept
the registers' flavours too, and the table below gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
   * - standard-cell leakage at SS (mW)
     - 1.016
     - 0.568
   * - standard-cell leakage at TT (mW)
     - 0.149
     - 0.075
   * - standard-cell leakage at FF (mW)
     - 0.094
     - 0.047
   * - ``power_mw`` at TT (mW)
     - 170.78
     - 169.95
   * - combinational power at TT (mW)
     - 19.15
     - 18.32
   * - SLVT share of cells
     - 16.1%
     - 2.6%

Leakage comes from ``scripts/leakage.tcl`` and power from sign-off, both on
the build of the release 1.2 run.

Verification
------------

Testbench
^^^^^^^^^

The self-checking testbench drives the fabric and status ports and plays the
partner link, whose model receives every flit, checks headers, CRC and FEC,
and checks the slot map of every flit against the tags of its words. It has
12 runs, all of which pass on the RTL at ``NUM_VC`` = 4, 5 and 8.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``, ``workload_half``
     - one VC alone, then all VCs, at full and half rate, payload rate
   * - ``replay``
     - lost and corrupted flits, NAK of the oldest flit with the window full,
       late NAK copies, timer replay, ``link_down``
   * - ``rate_switch``
     - ten switches under traffic, pulse rule, 64-cycle limit, no flit lost,
       repeated or reordered, then ``STATUS`` read back to back through six
       more switches
   * - ``reset_fab``, ``reset_tx``
     - each reset alone in mid-burst, PHY clock stopped
   * - ``config``
     - registers, credit limit writes, illegal tags, then registers written
       and read on ``ck_scan`` in scan mode with ``ck_fab`` stopped high and
       then running
   * - ``backpressure``
     - queue wrap under back-pressure
   * - ``nak_latency``
     - credit words on every CK_FAB cycle, NAKs at all phase offsets
   * - ``acks``
     - repeated acks after a burst, ack errors
   * - ``idle_credit``
     - credit counts carried by lost idle flits
   * - ``vectors``
     - CRC, FEC and flit functions of the testbench against the vectors of
       the reference model

Every run also checks the first flit after each reset: ``tx_valid`` must not
rise before the 15th CK_TX edge after both reset pins are high (Interface
specification, section Resets).

The sign-off bench of the release 1.1 run (commit 1e3356b, run record
"Release 1.1 run") gave the results below. The clock pulse test is not part
of it, and its figures are those of commit db6db6e.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench runs
     - 18 of 18 pass
   * - coverage
     - 99.56% of lines, 98.0% of branches
   * - mutants killed
     - 28 of 30 and 19 of 20
   * - payload rate, full and half
     - 476.09 and 238.04 Gb/s
   * - worst NAK latency
     - 8.89 CK_TX cycles (limit 10 plus the flit in progress)
   * - worst rate switch
     - 22.3 CK_TXH cycles over 16 switches (limit 64)
   * - clock pulse test (10 switches, 7,090 pulses)
     - shortest high 470 ps, shortest low 471 ps, worst switch 21.98
       CK_TXH cycles

Six mutants survived at commit 67de036. Three of them are now caught by
the checks named below. The numbers are those of that commit's draw; a mutant
keeps its place but can take another number in a later run (the last one
below was 108 in the CI run of commit 04cc1d7). The other three change nothing that the Interface
specification fixes at the ports or in the registers, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place
     - Test or reason
   * - 2
     - ``vc_queue.sv`` line 46, ``wr_gray`` not cleared by the CK_FAB link
       reset
     - Not visible. ``wr_gray`` follows ``wr_ptr``, which the same reset
       clears, so it reaches 0 one CK_FAB edge later. That edge cannot pass
       the two synchronizer stages before the CK_TX side is in reset, and the
       CK_TX side stays in reset until at least 6 CK_TX cycles after the
       CK_FAB link reset starts (two synchronizer stages and the three-cycle
       settle), by which time the stale value has left the synchronizer. The
       arbiter, the only reader of the pointer, also grants nothing before
       the first mailbox snapshot after the reset, which waits for the CK_FAB
       side to leave reset, so stopping CK_FAB in the reset shows nothing
       either.
   * - 7
     - ``mailbox.sv`` line 77, forward record held while the acknowledge is
       low
     - No specified effect. The record is also loaded while a rising request
       is in flight, so CK_TX may take a newer record, and it is one CK_FAB
       cycle old when the request falls, so a value written in that cycle
       waits for the next handshake. No value is lost, and a value reaches
       CK_TX at most one CK_FAB cycle later than its worst case without the
       fault, well inside the 40 CK_FAB cycles of the specification.
   * - 17
     - ``fab_clock_root.sv`` line 12, scan mux pin A2 tied high
     - ``config``, registers on ``ck_scan``. With ``ck_fab`` stopped high
       CK_FAB has no edge and ``fab_in_cfg_ready`` stays low after the reset.
       With ``ck_fab`` running the responses come on ``ck_fab`` edges and the
       handshake checks fail.
   * - 95
     - ``rate_ctrl.sv`` line 67, ``rate_half_active`` cleared while the mux
       changes over
     - ``rate_switch``, ``STATUS`` through switches. A read in a switch to
       FULL returns ``switching`` high with ``rate_half_active`` already 0.
   * - 101
     - ``link_reset.sv`` line 115, ``tx_settle`` cleared to 2
     - Every run, first flit after a reset. ``tx_valid`` rises two CK_TX
       edges earlier than without the fault, at the 13th edge after the
       fastest resets.
   * - 107
     - ``mailbox.sv`` line 92, ``tx_cfg_update`` taken from the acknowledge
       alone
     - No specified effect. Only the first credit snapshot after a link
       reset, and with it the first grant, comes one CK_TX cycle later. Words
       already waiting then go into a later unit or flit. The specification
       bounds no such latency, and every later snapshot and credit is
       unchanged.

Unit benches (``make unit``) check the fabric side and the crossings
(``cdc_*`` and ``fab_*``) and the CK_TX pipeline (``tx_*``). Each of them is
seen to fail on faults planted for it.

Protocol models
^^^^^^^^^^^^^^^

Two Murphi models check the link protocol exhaustively (``make model``,
outside CI). Both are scaled down, with the window kept below half the
sequence range as in the design.

.. list-table::
   :header-rows: 1
   :widths: 16 42 20 22

   * - Model
     - Scope and scaling
     - Properties
     - Result
   * - ``link_messages``
     - transmitter, forward link, receiver and status path. Sequence numbers
       modulo 8 for 4,096, window 2 for 128, NAK count modulo 4, freed count
       modulo 6, one VC with a limit of 2 words.
     - every unacknowledged flit keeps its row, receiver never ahead, credit
       neither lost nor made, link can always drain
     - 4,877,624 states in 175 s
   * - ``tx_pipeline``
     - header stage, stage registers, replay buffer and replay control.
       Sequence numbers modulo 16, window 4. Queue read, read data and
       alignment are folded into a grant queue.
     - every unacknowledged flit that has left keeps its row, every replay
       ends
     - 21,596 states in 5 s

A model with two VCs ran past five minutes, so one VC is modelled. Neither
model covers ``REPLAY_LIMIT``, ``link_down`` or the NAK queue in
``nak_sync``. Two planted faults, a window one larger and the late-NAK rule
dropped, were each caught.

The models found four faults in the earlier rules, and each fix went into the
Interface specification. A NAK naming a flit that is numbered but not yet sent
now changes nothing. The replay timer runs only while a flit that has left the
pins is unacknowledged. A replay ends at the newest flit that has left the
pins, not at the last flit numbered. The age of a stored flit is bounded by
its own check (see Replayed header age).
