Interface
=========

link_tx is the transmit side of one port of a 64-port scale-up switch. It
takes 64-byte words from the crossbar on CK_FAB, queues them per virtual
channel (VC), and sends them to the PHY as 256-byte flits on CK_TX, one
512-bit word per CK_TX cycle. This page gives everything that can be seen at
the ports and registers. The parameter ``NUM_VC`` is 5 in the delivered
design, the value whose first synthesis came nearest the planned 48,000
cells. Every rule below holds for any ``NUM_VC`` from 4 to 16.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ck_fab``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz
   * - ``ck_txf``
     - in
     - 1
     -
     - PHY word clock, full rate, 1.0625 GHz
   * - ``ck_txh``
     - in
     - 1
     -
     - PHY word clock, half rate, 531.25 MHz
   * - ``ck_scan``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - transmit reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: all clocks come from ``ck_scan``, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - CK_SCAN
     - scan shift enable
   * - ``scan_in``
     - in
     - ``NUM_SCAN``
     - CK_SCAN
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``NUM_SCAN``
     - CK_SCAN
     - scan chain outputs (0 in the RTL, driven once chains are stitched)
   * - ``fab_in_valid``
     - in
     - 1
     - CK_FAB
     - fabric word valid
   * - ``fab_in_vc``
     - in
     - 4
     - CK_FAB
     - VC tag of a data word
   * - ``fab_in_cfg``
     - in
     - 1
     - CK_FAB
     - the word is a configuration request, not data
   * - ``fab_in_data``
     - in
     - 512
     - CK_FAB
     - word; byte ``i`` on bits ``8i+7:8i``
   * - ``fab_in_ready``
     - out
     - ``NUM_VC``
     - CK_FAB
     - bit ``v``: a data word for VC ``v`` is taken
   * - ``fab_in_cfg_ready``
     - out
     - 1
     - CK_FAB
     - a configuration request is taken
   * - ``cfg_rsp_valid``
     - out
     - 1
     - CK_FAB
     - read response valid, one cycle per response
   * - ``cfg_rsp_data``
     - out
     - 32
     - CK_FAB
     - read response data
   * - ``st_valid``
     - in
     - 1
     - CK_FAB
     - status word valid (no ready)
   * - ``st_data``
     - in
     - 64
     - CK_FAB
     - status word from the paired receiver
   * - ``tx_valid``
     - out
     - 1
     - CK_TX
     - a flit word is on ``tx_data``
   * - ``tx_data``
     - out
     - 512
     - CK_TX
     - flit word; byte ``i`` of the word on bits ``8i+7:8i``

``NUM_SCAN`` is the number of scan chains (18). Every output is driven
straight from a flip-flop. ``fab_in_ready``, ``fab_in_cfg_ready``,
``cfg_rsp_valid`` and ``tx_valid`` are the handshake outputs.

Fabric stream
-------------

A transfer happens on a rising edge of ``ck_fab`` at which ``fab_in_valid``
is high and the ready of the word's class is high:

* data word (``fab_in_cfg`` low, ``fab_in_vc`` below ``NUM_VC``):
  ``fab_in_ready[fab_in_vc]``;
* configuration request (``fab_in_cfg`` high, ``fab_in_vc`` ignored):
  ``fab_in_cfg_ready``;
* data word whose tag is ``NUM_VC`` or more: taken at every edge at which
  ``fab_in_valid`` is high and the fabric link is out of reset (``fab_in_ready``
  could be high for some VC, that is, the CK_FAB link reset of the Resets
  section is released). The word is dropped and counted in ``DROPPED_WORDS``.

The sender may hold ``fab_in_valid`` high and change nothing until the
transfer happens, or may withdraw the word. The ready outputs do not depend
on ``fab_in_valid`` in the same cycle. ``fab_in_ready[v]`` is high exactly
when the partition of VC ``v`` has a free row, counted with the transfer of
the same edge, so a VC can take one word every cycle. A VC's partition holds
``DEPTH`` words, where ``DEPTH`` is the largest power of two not above 128
divided by ``NUM_VC`` (32 for 4 VCs, 16 for 5 to 8, 8 for 9 to 16). Words of one VC leave in the order in which
they were taken. Words of different VCs may leave in any order.

Configuration
-------------

A configuration request is one word on the fabric stream with
``fab_in_cfg`` high.

.. list-table::
   :header-rows: 1

   * - Bits of ``fab_in_data``
     - Field
   * - 0
     - 1 write, 0 read
   * - 15:8
     - register address (word address)
   * - 63:32
     - write data
   * - all others
     - ignored

A read is answered by one cycle of ``cfg_rsp_valid`` with the register's
value on ``cfg_rsp_data``. ``cfg_rsp_valid`` rises at the 2nd, 3rd or 4th
CK_FAB edge after the edge that takes the request, and ``fab_in_cfg_ready``
rises with it. Until then ``fab_in_cfg_ready`` stays low, so at most one read
is outstanding and responses come in request order. ``cfg_rsp_data`` is 0
when ``cfg_rsp_valid`` is low, except from a fall of ``rst_fab_n`` to the next
CK_FAB edge. A write has no response and leaves ``fab_in_cfg_ready`` high. A
write takes effect in CK_FAB at the edge after it is taken;
a read taken at the next edge returns the new value. A read of an address that
is not listed returns 0, and a write to it or to a read-only register changes
nothing. Bits that a register does not list read as 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - ``0x4C540000 + NUM_VC``
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0: ``rate_half``, 0 selects CK_TXF (FULL), 1 selects CK_TXH (HALF)
   * - 0x02
     - ``REPLAY_TIMEOUT``
     - RW
     - 1024
     - bits 15:0: replay timer in CK_TX cycles (16 to 65535; values below 16 act as 16)
   * - 0x03
     - ``REPLAY_LIMIT``
     - RW
     - 4
     - bits 3:0: replays without ack progress before the link goes down (0 acts as 1)
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``link_down`` (set by ``REPLAY_LIMIT`` or by the age check of section Transmission), bit 1 ``rate_half_active``, bit 2 ``switching``, bit 3 ``replaying``
   * - 0x10 + v
     - ``CREDIT_LIMIT[v]``
     - RW
     - 2048
     - bits 11:0: the partner's buffer for VC ``v``, in 16-byte slots; v below ``NUM_VC``
   * - 0x20
     - ``DROPPED_WORDS``
     - RO
     - 0
     - bits 15:0: data words dropped for an illegal tag
   * - 0x21
     - ``ACK_ERRORS``
     - RO
     - 0
     - bits 15:0: acks beyond the last flit numbered
   * - 0x22
     - ``NAK_ERRORS``
     - RO
     - 0
     - bits 15:0: NAKs naming a flit that is not unacknowledged, and NAKs
       that find the NAK queue full (section Status input)
   * - 0x23
     - ``NAK_REPLAYS``
     - RO
     - 0
     - bits 15:0: replays started or restarted by a NAK
   * - 0x24
     - ``TIMER_REPLAYS``
     - RO
     - 0
     - bits 15:0: replays started by the replay timer
   * - 0x25
     - ``DATA_FLITS``
     - RO
     - 0
     - bits 15:0: data flits numbered
   * - 0x26
     - ``CREDIT_ERRORS``
     - RO
     - 0
     - bits 15:0: credit returns that would raise a VC's credit above its limit

Counters wrap at 16 bits. ``DROPPED_WORDS``, ``ACK_ERRORS`` and
``NAK_ERRORS`` count in CK_FAB and are cleared by the CK_FAB register reset.
An event is seen by a read taken 2 CK_FAB cycles or more after the word that
counts. ``NAK_REPLAYS``, ``TIMER_REPLAYS``, ``DATA_FLITS`` and
``CREDIT_ERRORS`` count in CK_TX, are cleared by the link reset, and are seen
by a read within 40 CK_FAB cycles of the event. ``STATUS`` bits come from
CK_TX with the same delay.

Status input
------------

The paired receiver sends one 64-bit word on a cycle with ``st_valid`` high.
There is no back-pressure: a word may come on every CK_FAB cycle.

.. list-table::
   :header-rows: 1

   * - Bits of ``st_data``
     - Field
   * - 11:0
     - ``ack``: cumulative ack, sequence number of the newest flit acknowledged
   * - 19:12
     - ``nak_count``: count of NAKs issued, modulo 256
   * - 31:20
     - ``nak_seq``: the flit named by the newest NAK
   * - 35:32
     - ``credit_vc``
   * - 51:36
     - ``credit_count``: cumulative count of 16-byte slots freed for ``credit_vc``, modulo 65536
   * - 52
     - ``credit_valid``
   * - 61:53
     - reserved, ignored
   * - 63:62
     - ``kind``: 0 returns for this transmitter, 1 values for this transmitter's headers, 2 and 3 ignored

A word of kind 0 carries what the partner's receiver says about our flits and
VCs. A word of kind 1 carries what our own receiver wants the partner to learn
(the reverse link's ack, NAK and freed slots), which we copy into our headers.

Every cumulative field is taken only when it advances. A value ``new`` advances
over the stored ``old`` when ``(new - old)`` modulo the field's range lies in
1 to half the range minus 1. Otherwise it is ignored, so a repeated or older
value changes nothing. In one word the ack is applied before the NAK.

Kind 0, ack. Let ``last_ack`` be the newest ack applied (4095 after a link
reset) and ``outstanding`` the number of flits numbered and not yet
acknowledged. ``d = (ack - last_ack) mod 4096``:

* ``d = 0``: nothing;
* ``1 <= d <= outstanding``: flits ``last_ack+1`` to ``ack`` are freed;
* ``outstanding < d < 2048``: dropped and counted in ``ACK_ERRORS``;
* ``d >= 2048``: an old value, ignored.

Kind 0, NAK. When ``nak_count`` advances, the NAK names flit ``nak_seq``.
If ``nak_seq`` is unacknowledged and numbered, transmission rewinds to it
(Replay). Otherwise it is dropped and counted in ``NAK_ERRORS``. Every NAK
taken reaches the CK_TX side in order through a queue of 32 NAKs, and up to 8
waiting NAKs act in one CK_TX cycle as if taken one after another. A NAK on
every CK_FAB cycle therefore never fills the queue, at either rate and through
a rate switch. It fills only if CK_TX stops for more than about 20 ns outside
a rate switch, and a NAK that then finds it full is dropped and counted in
``NAK_ERRORS``.

Kind 0, credit. When ``credit_valid`` is set, ``credit_vc`` is below
``NUM_VC`` and ``credit_count`` advances by ``d``, VC ``credit_vc`` gains
``d`` slots of credit. Credit above the VC's limit is not kept: the credit is
set to the limit and the event counted in ``CREDIT_ERRORS``. The returns of one
VC reach CK_TX as the sum since the previous mailbox transfer, so returns less
than 40 CK_FAB cycles apart can be added before the limit is applied and then
count as one event.

Kind 1. The ack, the NAK (count and flit) and each VC's freed-slot count are
stored when they advance, and the stored values go into every header built
40 CK_FAB cycles or more after the status word. The header of a new flit
(data or idle, not replayed) is built after the first word of the second new
flit before it has left the pins. A value therefore appears at the latest in
the second new flit after the first new flit whose first word leaves the pins
40 CK_FAB cycles or more after the status word, and in every new flit after
that.

Flit format
-----------

A flit is 256 bytes, sent as four words in byte order: word ``w`` holds bytes
``64w`` to ``64w+63``, byte ``64w+i`` on ``tx_data[8i+7:8i]``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 15
     - header
   * - 16 to 239
     - 14 payload slots of 16 bytes; slot ``s`` at ``16+16s``
   * - 240 to 247
     - CRC-64, least significant byte first
   * - 248 to 253
     - FEC check bytes
   * - 254, 255
     - reserved, 0

Payload is placed in seven units of 32 bytes: unit ``u`` is slots ``2u`` and
``2u+1`` (bytes ``16+32u`` to ``47+32u``). Each fabric word takes two units
that follow each other in the unit stream: its bytes 0 to 31 in the first, 32
to 63 in the second. The unit stream is the units of all data flits in
sequence order, so a word can start in unit 6 of one flit and end in unit 0 of
the next data flit. Units not used are 0 and marked not valid. A receiver
rebuilds words by pairing the valid units in stream order.

Header
^^^^^^

Header bit ``k`` is bit ``k mod 8`` of byte ``k div 8``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``data``: 1 data flit, 0 idle flit
   * - 12:1
     - ``seq``: a data flit's sequence number; in an idle flit, the next number to be given
   * - 24:13
     - ``ack``: reverse link's cumulative ack (kind 1 status)
   * - 32:25
     - ``nak_count``: reverse link's NAK count
   * - 44:33
     - ``nak_seq``: reverse link's NAKed flit
   * - 48:45
     - ``credit0_vc``
   * - 64:49
     - ``credit0_count``: freed slots of ``credit0_vc``, modulo 65536
   * - 68:65
     - ``credit1_vc``
   * - 84:69
     - ``credit1_count``
   * - 85 + 5u
     - unit ``u`` valid, for ``u`` from 0 to 6
   * - 89+5u : 86+5u
     - unit ``u`` VC
   * - 127:120
     - reserved, 0

The credit entries rotate through every VC, whether its count changed or not:
the ``h``-th header built after a link reset (counting from 0, data and idle)
carries VCs ``(2h) mod NUM_VC`` and ``(2h+1) mod NUM_VC``. A freed-slot count
is therefore repeated at least every ``NUM_VC/2`` flits, and a count carried by
a lost idle flit is sent again.

A data flit has at least one valid unit and takes the next sequence number,
starting from 0 after a link reset and counting modulo 4096. An unused unit
has valid and VC 0. An idle flit has no valid unit, takes no number and is
not stored for replay.

CRC-64
^^^^^^

The CRC covers bytes 0 to 239 in byte order. It is CRC-64/XZ: polynomial
``0x42F0E1EBA9EA3693``, reflected input and output, initial value and final
XOR all ones (check value ``0x995DC9BBDF1939FA`` for the ASCII string
``123456789``). The 64-bit result is stored least significant byte first in
bytes 240 to 247.

FEC
^^^

Bytes 0 to 253 form three interleaved codewords: byte ``b`` belongs to code
``b mod 3`` at position ``k = b div 3``. Code 0 has positions 0 to 84 (bytes
0, 3, ... 252), code 1 positions 0 to 84 (bytes 1 to 253) and code 2
positions 0 to 83 (bytes 2 to 251). The two check bytes of each code are its
last two positions (code 0: bytes 249 and 252, code 1: 250 and 253, code 2:
248 and 251). Symbols are in GF(2^8) with the polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (``0x11D``) and ``alpha = 0x02``. The check
bytes are chosen so that every codeword ``v`` satisfies

* ``sum over k of v[k] = 0``, and
* ``sum over k of v[k] * alpha^k = 0``.

Any two columns of this check matrix are independent, so each code corrects one
wrong byte. The CRC bytes are covered by the FEC. The reserved bytes 254 and
255 are not.

Transmission
------------

``tx_valid`` is high for every word of every flit, data or idle. It rises on
word 0 of a flit, and words then follow in groups of four on consecutive
CK_TX cycles. Outside a link reset it falls only for a rate switch, and then
only between flits. Once out of reset and with no switch, a flit leaves every
four CK_TX cycles. ``tx_data`` is free while ``tx_valid`` is low.

Credits. Each VC has a credit counter in slots, loaded with its
``CREDIT_LIMIT`` by a link reset. A word costs 4 slots, taken when it is
granted. A VC is served only when it has at least 4 slots of credit and a word
queued. Among the VCs that can be served, words are granted round robin, one
word per CK_TX cycle at most. A write of ``CREDIT_LIMIT[v]`` adds the
difference between the new and the old limit to VC ``v``'s credit, which may
then stay below 4 (or below zero) until returns restore it.

Window. At most 128 data flits are numbered and unacknowledged. While 128 are
outstanding, only idle flits are sent. The partner must return the ack of a
flit within 125 flit times of its first word leaving the north pins, counted to
the status word at the west pins, for full-rate data to flow without idle
flits.

Replay. A NAK, or the replay timer, starts a replay. The flit in progress at
the pins is finished. The stored flits from the named flit (for the timer, the
oldest unacknowledged flit) to the newest flit that has left the pins are then
sent again exactly as first sent, header included, and take no new credit.
New flits follow, in sequence order, once the replay reaches that newest flit.
The first replayed word leaves the north pins at most 10 CK_TX cycles after
the NAK word is taken at the west pins, plus the rest of the flit in progress.
Put another way, no flit other than the replay starts more than 10 CK_TX
cycles after the NAK word is taken. A replay not yet started when a rate
switch holds the pipeline starts when the switch completes, and the 10-cycle
bound counts from then.

* During a replay from flit ``s``, a NAK naming a flit that has already been
  sent again in this replay (all four of its words read from the replay
  buffer since the replay last started) restarts the replay at that flit. A
  NAK naming a flit not yet sent again, or older than ``s``, is a late copy
  and changes nothing. A NAK taken in the last 10 CK_TX cycles before a
  replay's last word leaves the pins may be handled as after the replay.
* Outside a replay, a NAK naming a flit that is numbered but has not yet left
  the pins changes nothing and is not counted. At most 2 data flits are
  numbered and have not yet left the pins.
* An ack during a replay frees flits as usual. Freed flits still in the replay's
  range are sent anyway.
* The replay timer runs while any flit that has left the pins is
  unacknowledged, restarts from zero at the start of every replay, and starts
  a replay of the oldest unacknowledged flit when it reaches
  ``REPLAY_TIMEOUT``, also during a replay. An ack reaches the window and the
  timer one flit per CK_FAB cycle, the first flit within 8 CK_TX cycles of its
  status word. Each step restarts the timer.
* When the ``REPLAY_LIMIT``-th replay in a row with no ack advance between
  them starts, ``link_down`` is set. That replay runs to its end. No more data flits are numbered and no replay starts,
  idle flits carry on, and only a link reset clears it.
* Every 2,048 CK_TX cycles the flits that had left the pins by the check
  before the previous one must be acknowledged, or ``link_down`` is set, so an
  unacknowledged flit ends the link 4,096 to 6,144 cycles after it left. No
  stored flit is therefore replayed more than 6,144 cycles (1,536 flit times)
  after it left, which keeps every replayed header inside half the range of
  the 12-bit ack and of the 16-bit slot counts (14 slots a flit), however
  slowly the acks creep forward. Both directions of the link are taken to run
  at the same rate. The 8-bit NAK count is not covered by this bound: after
  more than 127 NAKs in that time an old count can read as new, which can only
  start a needless replay of a flit still unacknowledged.
* ``REPLAY_TIMEOUT`` must be above 512 cycles (the 128-flit round trip) and
  ``REPLAY_LIMIT x REPLAY_TIMEOUT`` at most 4,096 cycles for timer replays to
  run their course before the age check above ends the link. The reset values
  give 4,096.

Rate switch. Writing ``CONTROL.rate_half`` with a value different from the
rate in use starts a switch. The flit in progress finishes, ``tx_valid`` falls,
the clock mux changes over without any pulse shorter than half a CK_TXF
period, and ``tx_valid`` rises on the next flit. The switch completes, with
``tx_valid`` high again, within 64 CK_TXH cycles of the write being taken. No
flit is lost, repeated or reordered by a switch. A ``CONTROL`` write
followed within 40 CK_FAB cycles by another may be replaced by it, so that
only the later value acts. Apart from that case, a write during a switch is
held and acted on when the switch completes, and a write equal to the rate in
use (or to the rate being switched to) starts nothing.

While a switch is in progress, ``STATUS.switching`` is high and
``STATUS.rate_half_active`` still gives the rate in use before the switch. The
two bits change together when the switch completes, so a read never returns
``switching`` high with the rate being switched to.

Latencies. The bounds below are seen at the ports.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - replay timer reaches ``REPLAY_TIMEOUT``
     - the first replayed word leaves within 8 CK_TX cycles, plus the rest of
       the flit in progress
   * - status word with a credit return, or ``CREDIT_LIMIT`` write, taken
     - the VC's next word leaves within 40 CK_FAB cycles plus 16 CK_TX
       cycles, outside replays, switches and a full window
   * - word taken for a VC that can be served, the other VCs saturated
     - the word leaves within ``24 + NUM_VC`` CK_TX cycles
   * - ``CONTROL`` write held during a switch
     - its switch completes within 64 CK_TXH cycles of the completion of the
       switch before it

Resets
------

The rules of this section hold with ``scan_mode`` low. Section Scan gives the
resets in scan mode. ``rst_fab_n`` and ``rst_tx_n`` may fall at any time,
asynchronously. Either pin may be low for any time. Each resets the link:
the queues are emptied, the credits reload from the limits, sequence numbers
restart at 0, the replay buffer is emptied and the stored status values
return to their reset values (acks 4095, NAK counts and the NAKed flit 0, slot
counts 0). Only ``rst_fab_n`` returns the registers and the CK_FAB counters
to their reset values.

.. list-table::
   :header-rows: 1

   * - Event
     - At the ports
   * - ``rst_fab_n`` falls
     - ``fab_in_ready``, ``fab_in_cfg_ready`` and ``cfg_rsp_valid`` fall at once;
       ``tx_valid`` falls at the first or second rising CK_TX edge after the
       fall, if CK_TX runs
   * - ``rst_tx_n`` falls
     - ``tx_valid`` falls at once; ``fab_in_ready`` falls within 3 CK_FAB cycles;
       configuration reads and writes carry on
   * - both pins high again
     - the CK_TX side leaves reset first; ``fab_in_ready`` rises only once the CK_FAB
       side has seen the CK_TX side out of reset, so with the PHY clock stopped it
       stays low
   * - first cycle with a ready high
     - the transfer is taken as usual

An output clears at once only for the reset of its own side, which the logic
on the other side of that port shares. ``rst_fab_n`` puts the CK_TX side in
link reset at once, however short its pulse, and holds it there until the
third CK_TX edge after the pin rises. ``rst_tx_n`` reaches the CK_FAB side
through a synchronizer: ``fab_in_ready`` falls on a CK_FAB edge, and the CK_FAB
link reset follows one edge later, so no word is taken while the link reset
is asserted. Words taken before ``fab_in_ready`` falls are discarded by the
link reset. Status words are ignored while the CK_FAB link reset is asserted.
Status words taken at the first three CK_FAB edges after a fall of
``rst_tx_n`` may still act and count in ``ACK_ERRORS`` and ``NAK_ERRORS``. The partner link must be
restarted with either reset.

The CK_TX side leaves reset only after it has seen both pins high and the
CK_FAB side in reset, and then waits three more CK_TX cycles. The first flit
follows, and ``tx_valid`` rises no earlier than the 15th rising edge of CK_TX
after the later pin rises.

A fall of ``rst_tx_n`` clears both PHY clock enables of the rate mux at once,
so a CK_TX high phase in progress ends at the fall, however short it then is.
This is allowed because the CK_TX side is in reset from the same instant.
CK_TX stays low while ``rst_tx_n`` is low. After the release it restarts from
``ck_txf`` within three rising edges of ``ck_txf``, whatever the rate before
the reset. ``ck_txf`` may be stopped at the release. CK_TX then starts with
its first edges, and ``fab_in_ready`` stays low until the CK_TX side is out of
reset. From the release on, no CK_TX phase is shorter than half a CK_TXF
period.

After either reset the first flit leaves on ``ck_txf``. ``rst_fab_n`` alone in
HALF returns CK_TX to ``ck_txf`` through the mux, since ``CONTROL`` returns to
0. If ``CONTROL.rate_half`` is 1 after the reset, the block then switches to
CK_TXH as after a write.

Scan
----

With ``scan_mode`` high, every flip-flop clock comes from ``ck_scan``, the
reset synchronizers pass the pins straight through, and both PHY clock enables
are held low. The functional clocks then have no effect, whether they run or
are stopped. ``scan_en`` selects shift. The chains and their lengths are
listed in the plan.

With ``scan_en`` low the flip-flops capture on ``ck_scan``. Capture is not
timed: SHIFT times shift alone, and FULL and HALF time the paths between
CK_FAB and CK_TX only as crossings. One ``ck_scan`` edge reaches the CK_TX
registers later than the CK_FAB registers by about the difference of the two
insertion delays, so a flip-flop that takes data from the other side can
capture the value that the same edge launches. A test must
mask these flip-flops in capture: the first stage of every synchronizer
between the two sides (the queue, ack and NAK pointers, the NAK row releases, the mailbox
handshakes and the reset release flags), the mailbox records
(``u_mailbox.forward_tx`` and ``u_mailbox.return_fab``) and the NAK register
(``u_nak_sync.nak_seq_tx``). A reset in scan mode must hold both pins low together for at least
4 ``ck_scan`` cycles, because the synchronizers between the two sides are then
clocked by ``ck_scan`` and keep values from before the reset until those
cycles have passed. From the first ``ck_scan`` edge with ``rst_fab_n`` high,
the configuration port follows section Configuration with ``ck_scan`` in place
of CK_FAB: ``fab_in_cfg_ready`` is high, and a read is answered at the 2nd,
3rd or 4th ``ck_scan`` edge after the edge that takes it.

Either pin alone resets only its own side in scan mode, since the
synchronizers between the sides are bypassed. ``rst_fab_n`` clears
``fab_in_ready``, ``fab_in_cfg_ready`` and ``cfg_rsp_valid`` at once, and the
rest of the CK_FAB side, registers and CK_FAB counters included, at the next
rising edge of ``ck_scan``. ``rst_tx_n`` clears the CK_TX side, ``tx_valid``
included, at the next rising edge of ``ck_scan``. ``tx_valid`` therefore
carries on through ``rst_fab_n``, and ``fab_in_ready`` and configuration
accesses carry on through ``rst_tx_n``. Each side leaves reset at the first
``ck_scan`` edge with its own pin high.

``scan_mode`` changes only before and after a test, and neither change keeps
the state of the block. A rise clears both PHY clock enables and passes
``ck_scan`` to CK_TX at once, so the CK_TX phase in progress at the rise and
the phase that starts with it can be of any length. A fall stops CK_TX at
once, which ends a ``ck_scan`` high phase in progress. CK_TX then restarts
from ``ck_txf`` as after a release of ``rst_tx_n`` (section Resets), whatever
the rate before the test. No other CK_TX phase is shortened by a change of
``scan_mode``. Both reset pins must be asserted after ``scan_mode`` falls and
before the block is used, because the registers and the rate selection are
left as the test set them.
