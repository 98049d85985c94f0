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
macros and about 48,000 cells (estimate), and runs at 1.0625 GHz. Figures
called estimates rest on the plan or on the typical-only SRAM models, and
will be replaced by figures from the runs.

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

On CK_TX the arbiter grants at most one word per cycle, round robin among the
VCs that have a queued word and at least 4 slots of credit. The header in
word 0 carries the slot map of the whole flit, so grants are made one flit
ahead into a grant queue of (VC, row) entries. Queue reads are issued from the
head of that queue a flit later, in slot order. The packer places each word in
two 32-byte units, builds the header, and the CRC and FEC are computed on the
word stream. Each data flit is written into the replay buffer on its way to
the output registers.

The paired receiver reports on the status bus (CK_FAB) what the partner has
acknowledged, NAKed and freed, and the values that our headers must carry for
the reverse link. Credit returns and register values reach CK_TX through a
mailbox. The ack and the NAK have dedicated crossings that never wait for the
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
     - held pair of NAKed flit and NAK count, the count Gray coded. A NAK that
       arrives while one is crossing is merged and the older flit is kept.
   * - ``mailbox``
     - both
     - toggle-handshake crossings of held values (registers and credit
       returns to CK_TX, counters and status bits back to CK_FAB)
   * - ``credit_arbiter``
     - CK_TX
     - per-VC credit counters, eligibility flags, round-robin grant, grant
       queue, queue read address
   * - ``flit_packer``
     - CK_TX
     - slot alignment (4:1 rotation per 128-bit lane with a holding register),
       header build, sequence numbers, credit entry rotation
   * - ``crc64``
     - CK_TX
     - CRC-64 over bytes 0 to 239, one 512-bit word per cycle
   * - ``fec_encoder``
     - CK_TX
     - three interleaved GF(2^8) codes, two check bytes each
   * - ``replay_ctrl``
     - CK_TX
     - window, ack and NAK handling, replay timer, replay read sequencing,
       ``link_down``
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
   * - ``reset_sync``, ``clock_gate``, ``sync_bit``
     -
     - wrappers for reset synchronizers, clock gates and synchronizers

Pipeline
--------

The arbiter loop (credit compare, grant, grant queue write) closes in one
CK_TX cycle of 941 ps. It works from registered eligibility flags with
look-ahead, so one VC can win on consecutive cycles, and the queue read
address comes straight from a register. After the grant queue each stage
takes one CK_TX cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - queue read address from the head of the grant queue
   * - 2
     - queue read data at the SRAM outputs
   * - 3
     - slot alignment into 32-byte units
   * - 4
     - header build, CRC and FEC partial sums
   * - 5
     - CRC final
   * - 6
     - FEC final
   * - 7
     - replay write and output select
   * - 8
     - output register at the north pins

The word stream has a fixed latency, so word 3 of a flit reaches stage 7
after its CRC and FEC bytes are complete. Data or idle is decided at the
header stage. A flit is idle when it has no payload unit, when 128 flits are
outstanding, or after ``link_down``. Data flits take consecutive 12-bit
sequence numbers at that stage, and the replay index is the low 7 bits of the
sequence number.

The replay buffer holds 128 flits in eight single-port 256x128 SRAMs, in two
banks of four. Word ``w`` of flit ``s`` is written into bank ``w[0]`` at row
``{s[6:0], w[1]}``, and each 128-bit lane of the word goes to one macro of
that bank. A flit ends with word 3 (bank 1) and a replay begins with word 0
(bank 0), so the last write before a replay and the first replay read use
different banks even in the same cycle.

On a NAK or timer replay the flit in progress at the output finishes first.
The normal pipeline is then stalled by its clock gates, with the next flit
held in place, and the replay buffer feeds the output select with the stored
words, CRC and FEC included. The replay rules are those of the Interface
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
database with no mode-specific ECO.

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
enable is held at 1. Each PHY clock has an enable synchronizer, clocked
on the falling edge of that clock. An enable rises only after its
synchronizer has seen the other enable low, so the old clock is stopped
before the new one starts. Both enables are held low while ``scan_mode`` is
high. CK_FAB has the same single-gate scan mux at its root
(``fab_clock_root``).

Each enable must change only while its own clock is low at the AO222 input.
It is launched on the falling edge of that clock and must settle before the
next rising edge at the gate, which leaves half a period (470 ps for CK_TXF,
941 ps for CK_TXH). The enable flip-flops are placed beside the gate to keep
that path short.

In FULL and HALF both PHY clocks are defined on their ports and the enables
are left free, so their timing stays visible. The clock that is not selected
is stopped at its mux input, and it still clocks its enable synchronizer. Each
enable is checked against its own clock at the AO222 inputs, for setup before
the rising edge and hold past the falling edge, at SS and FF. CK_TXF and
CK_TXH are logically exclusive behind the mux. Crossings between CK_FAB and
CK_TX are bounded by a maximum delay that ignores clock latency, with hold not
checked. The bound is the shorter period of the two clocks (941 ps with
CK_TXF, 1,000 ps with CK_TXH). The enable crossings between CK_TXF and CK_TXH
are bounded in the same way. No clock groups are set between the domains. In
SHIFT, CK_SCAN is defined on ``ck_scan``, and the PHY clocks only where they
reach the enable synchronizers.

The mux makes no CK_TX pulse shorter than 470 ps. The testbench checks this
in zero-delay simulation with 1 ps resolution on the CK_TX net, with CK_TXF
given half periods of 470 and 471 ps. Pulse width at the cells is covered by
the pulse-width check of sign-off.

Clock trees
^^^^^^^^^^^

The CK_TX insertion delay must be 350 ps or less at SS in both rates, mux
included. The budget from the clock pin to a register is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
   * - port buffer
     - 30 ps
   * - mux
     - 60 ps
   * - trunk
     - 120 ps
   * - distribution
     - 140 ps
   * - total
     - 350 ps

The CK_TX root is at the middle of the north edge. The root and trunk use LVT
or SLVT buffers and are routed on M5 and M6, and the trunk reaches from the
north edge to the queue row. The stall clock gates stand in place of leaf
buffers. One tree carries both rates, so hold at FF is repaired against both
PHY clocks. SRAM clock pins are balanced with the registers (the SRAMs hang
on the register tree after CTS), so the skew limit of 80 ps holds over all
sinks of a domain, SRAMs included.

The CK_FAB root is at the middle of the south edge, and its tree covers the
south band only. Its insertion delay must also be 350 ps or less, and its
skew 80 ps or less.

Rate switch
^^^^^^^^^^^

A write to ``CONTROL.rate_half`` crosses to CK_TX through the mailbox.
``rate_ctrl`` then holds the pipeline (``tx_hold``), waits for the flit in
progress to finish, drops ``tx_valid`` and turns off the enable of the old
clock. The enable of the new clock rises once the old one is seen low. When
the new clock runs, the hold is released and ``tx_valid`` rises on the next
flit. The pipeline freezes in place, so no flit is numbered, granted or read
while the switch is under way.

The switch must complete within 64 CK_TXH cycles (120.5 ns) of the register
write. The worst case is a switch from HALF to FULL, budgeted below (plan
estimate).

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate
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

The rate-switch run makes ten switches under traffic and checks the pulse
rule, the 64-cycle limit and that no flit is lost, repeated or reordered.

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
clock edge. The rest of the logic
uses synchronous resets, because the ASAP7 scan flip-flops have no reset pin.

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
core area. The macro area is 13,480 um2 (eight 16.72 x 84.0 um replay SRAMs
and eight 8.36 x 33.6 um queue register files).

The standard-cell area below is an estimate that the first synthesis will
replace. All sizes in this section follow from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - standard-cell area
     - 6,000 um2
     - **estimate, to be replaced by the first synthesis figure**
   * - core area
     - 37,460 um2
     - (13,480 + 6,000) / 0.52
   * - core to die margin
     - 2.16 um (eight rows)
     - plan value
   * - die
     - 242.5 x 161.6 um
     - 3:2, holding the core and its margin
   * - core
     - 238.1 x 157.3 um
     - die less the margins

The floorplan script computes these from the synthesized area and snaps them
to the placement grid (0.054 um sites, 0.27 um rows).

Bands
^^^^^

The data flow runs from south to north, and the core is divided into bands
in that order. The heights below are plan values at the estimated core size.
The CK_FAB strip takes what remains when the core height changes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Band, north to south
     - Height
     - Contents
   * - north strip
     - 10.8 um
     - output select, output registers, ``tx_valid``
   * - replay band
     - 86.2 um
     - replay SRAMs with 1.08 um halos, their channels, and the middle column
       (``tx_clock_mux``, CRC, FEC, ``replay_ctrl``, ``rate_ctrl``)
   * - CK_TX strip
     - 13.5 um
     - credit arbiter, grant queue, queue read, slot alignment, header
   * - queue band
     - 35.8 um
     - queue register files with 1.08 um halos, ``status_in`` at the west end,
       mailboxes and crossings
   * - CK_FAB strip
     - 11.0 um
     - input registers, queue write, ``cfg_regs``

Macro placement
^^^^^^^^^^^^^^^

All SRAMs have their signal pins on the west edge on M4 and obstruct M1 to M4.
Each 128-bit lane (one slot of each word) has a pair of replay SRAMs, bank 0
and bank 1, below its quarter of the north edge as far as the middle column
allows, so replay data runs straight up to its output registers. Each pair is
mirrored, with bank 0 in MY on the west, bank 1 in R0 on the east, and a 10 um
channel between their pin edges. The channel holds the hold delay cells, the
SRAM write registers and the read select of that lane.

Lanes 0 and 1 are placed from the west edge of the core and lanes 3 and 2
from the east edge, 2.16 um from the core edge and 2.16 um apart. A pair is
43.4 um wide, so at the estimated size the middle column is about 56 um wide.
It lies below the clock pins and holds the logic that sees all four lanes.

The eight queue register files form one row in the queue band, all in R0.
Register file ``v`` holds bits ``64v+63`` to ``64v`` of each word and is
centred under its eighth of the south edge, in line with its slice of
``fab_in_data``. The space west of each register file is its pin channel.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - north
     - ``tx_data`` (bit 0 at the west end), ``tx_valid``, ``ck_txf`` and
       ``ck_txh`` at the middle
     - M5
   * - south
     - ``fab_in_*`` (data bit 0 at the west end), ``cfg_rsp_*``, ``ck_fab`` at
       the middle
     - M5
   * - west
     - ``st_valid``, ``st_data``, in the south part next to ``status_in``
     - M4
   * - east
     - ``rst_fab_n``, ``rst_tx_n``, ``ck_scan``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - M4

The north edge has 515 pins over about 240 um (a pitch of about 0.47 um, or
ten M5 tracks). The south edge has 561 pins at about 0.43 um.

Routing layers
^^^^^^^^^^^^^^

Signals are routed on M1 to M7, and M8 and M9 carry only power. The top
reserves every third M7 track over the block for its crossbar buses. The M7
tracks are vertical at x = 0.016 + 0.064k um from the die origin, and the
tracks with k divisible by 3 are covered by routing blockages placed by the
floorplan script over the whole die height. That leaves the block about 2,480
of the 3,720 M7 tracks over the core width.

Over the SRAMs only M5 to M7 are free, so the vertical buses cross the replay
band on M5 and on the free M7 tracks. Each lane carries 128 data bits north
under a quarter of about 60 um, which has about 1,240 M5 tracks (less the
power straps) and 620 free M7 tracks.

Power grid
^^^^^^^^^^

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the whole
core (over the macros too, down to their M4 power pins), and M8 and M9
straps. M7 is used only where the grid joins M6 to M8, and those pieces sit
on the tracks left to the block, clear of the reserved ones. The supply pins
(``VDD``, ``VSS``) are on M9.

Static IR drop must be 2.5% or less on each rail, inside the block. The
analysis takes 4 mW for each 256x128 SRAM and 2.5 mW for each 128x64 register
file (52 mW for the 16 macros), and the standard-cell power from the workload
run.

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
       keep a replayed header of the largest age below inside the half range
       of 32,768 slots.
   * - NAK count
     - 8
     - only tells a new NAK from the last one (see Replayed header age)
   * - ``CREDIT_LIMIT``
     - 12
     - up to 4,095 slots, above the 1,792 of a round trip
   * - arbiter credit counter
     - 13
     - signed, because a lower limit can take the credit below zero

A credit is spent at the grant, about 2 flits before the flit is numbered.
It comes back after the ack round trip plus up to ``NUM_VC``/2 flits of header
rotation at the partner and up to 40 CK_FAB cycles (about 11 flits) in the
mailbox. A VC streaming alone at full rate therefore needs about 145 flits
(2,030 slots) of partner buffer at ``NUM_VC`` = 8 (estimate). The reset value
of ``CREDIT_LIMIT`` (2,048 slots, 146 flits) covers it with little to spare.

Replayed header age
^^^^^^^^^^^^^^^^^^^

A replayed header carries the values from when it was first built, and its
receiver ignores them only while they lag the newest values by less than half
the field range. The age of a replayed header is bounded as follows. The acks
of older flits arrive within one round trip (512 CK_TX cycles) of the flit
being sent. After the last ack advance, the timer starts a replay within
``REPLAY_TIMEOUT``, and each further replay within ``REPLAY_TIMEOUT`` of the one
before, until ``link_down`` stops replays after ``REPLAY_LIMIT`` of them. The
last replay sends the flit within another 512 cycles. A header is therefore
replayed at an age of at most ``REPLAY_LIMIT`` x ``REPLAY_TIMEOUT`` + 1,024
CK_TX cycles, which is 9,216 cycles (2,304 flit times) with the reset values.

In that time the reverse link frees at most 14 slots per flit time, so a
credit count lags by at most 32,256 slots, inside the half range of 32,768. To
keep this, the product ``REPLAY_LIMIT`` x ``REPLAY_TIMEOUT`` must not exceed
8,192 cycles, its value after reset. The bound assumes that both directions of
the link run at the same rate. It does not cover a link that loses a flit in
each replay while the ack still advances by a flit or two each time, which can
age a header further. That case is left to link management above the block.

An ack in a replayed header can lag by up to 2,304 flits, more than its half
range of 2,048. An ack that lags by more than 2,048 flits is dropped and
counted as an ack error at the partner. It would be applied only if it
appeared to advance by 128 or less, which needs a lag of 3,968 flits. A NAK
count appears to advance only if 128 or more NAKs were issued during the
header's age. Such a NAK names a flit that the partner has since had
acknowledged, so it is dropped and counted as a NAK error instead of starting
a replay.

``REPLAY_TIMEOUT`` must also exceed the round trip of 512 CK_TX cycles, or the
timer replays flits whose acks are still on the way. The reset value of 1,024
cycles gives a factor of two.

Window
^^^^^^

A flit is numbered at the header stage about 5 CK_TX cycles before its first
word reaches the north pins. Its ack takes about 5 cycles from the west pins
to the window. Those 10 cycles (2.5 flits) come out of the 128-flit window, so
full-rate data flows without idle flits only if the partner round trip, from
the north pins back to the west pins, stays within 125 flits.

NAK latency
^^^^^^^^^^^

A NAK at the west pins must put the first replayed word on the north pins
within 10 CK_TX cycles, plus the rest of a flit in progress. The budget at
full rate is given below (estimate).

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
there too.

Throughput
^^^^^^^^^^

A flit carries 14 x 16 bytes of payload in four CK_TX cycles, so the payload
rate is 1,792 bits / 4 cycles x 1.0625 GHz = 476 Gb/s at full rate and
238 Gb/s at half rate. A flit holds seven 32-byte units and a word fills two,
so the queue must supply 7 units per 4 cycles (0.875 words per CK_TX cycle).
The fabric side takes one word per CK_FAB cycle (512 Gb/s) and the queue read
side one word per CK_TX cycle, so neither limits the rate. Idle flits are
sent only when no VC can be served, when the window is full, or after
``link_down``.

VC count
^^^^^^^^

``NUM_VC`` is 8 in the delivered design, and 4 to 16 are accepted.
``DEPTH`` is the largest power of two not above 128 / ``NUM_VC``, so each
pointer has a power-of-two range and a Gray pointer changes one bit per step.
Rows above ``NUM_VC`` x ``DEPTH`` are unused. ``NUM_VC`` changes the per-VC
logic and the partition depth, not the datapath, and throughput does not
change with it.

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
     - about 75% (estimate)

The loop from the read of a row to its rewrite is about 10 words of a one-VC
stream (estimate), so an 8-word partition lets a lone VC reach only about 75%
of full rate. Several VCs together reach full rate at any ``NUM_VC``.
``NUM_VC`` stays at 8 or below unless the cell count calls for more.

SRAM hold
^^^^^^^^^

The SRAM models have a typical view only, so their timing is derated by 10%
and all figures here are estimates. The inputs need 55 ps of hold (50 ps
derated) plus 8 ps of uncertainty, against about 36 ps of clock-to-output from
a register at FF. Skewing the SRAM clocks to cover the difference would break
the 80 ps skew limit, so the SRAM clocks are balanced with the registers and
2 to 3 delay cells are placed on each SRAM input.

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
3,500 to 5,200 delay cells are counted in the cell count and area, and their
delay at SS is counted in the paths into the SRAMs.

North output timing
^^^^^^^^^^^^^^^^^^^

``tx_data`` and ``tx_valid`` must be valid at the PHY pins by 60% of the CK_TX
period after the clock edge at the block clock pin. In FULL that is 565 ps,
less 28 ps of uncertainty, which leaves 537 ps. Up to 350 ps of that is clock
insertion, so about 187 ps remain for clock-to-output and the wire to the pin.
In HALF the same count leaves 1,129 - 56 - 350 = 723 ps. The output registers
are therefore placed in the north strip next to their pins and are clocked at
the early end of the CK_TX skew window.

Scan
----

Flip-flops are replaced by ASAP7 scan flip-flops and stitched by location
into 16 chains (``NUM_SCAN``), about 400 flip-flops each (estimate). A chain
holds flip-flops of one domain only, so no lockup latches are needed.
``scan_en`` also drives the scan enable of the stall clock gates, so gated
flip-flops shift.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Basis
   * - CK_TX
     - 12
     - estimate, set by the flip-flop count after synthesis
   * - CK_FAB
     - 4
     - estimate, set by the flip-flop count after synthesis

The following flip-flops are not scanned: those of ``tx_clock_mux``, the
reset synchronizers, and the asynchronously cleared handshake registers
(``fab_in_ready``, ``fab_in_cfg_ready``, ``cfg_rsp_valid``, ``tx_valid``). The
SRAMs are not in the chains. The scan shift simulation runs through all
chains.
