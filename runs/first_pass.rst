First routed pass at NUM_VC 5
=============================

The placed design of the trial netlist was taken through the clock tree,
global routing with repair and detailed routing by the flow's own stages
(``make route``), from the RTL of commit 5828d7e and the stage scripts of
commits dd5f63a to 7d99405. Timing is at SS for setup and FF for hold, with
5% OCV and the specification's uncertainties. Figures marked "placement" or
"global route" rest on estimated parasitics.

Clock tree
----------

The tree stage first reported a setup slack of -339.6 ps before repair. The
path ran through ``frame_advance``, the enable of the frame stall gate,
which the cloning step had handed to 16 gate copies across the die: 17 loads
and 71 fF on one INVx1, against 2 loads at placement::

    484.6  942.6 ^ _44061_/Y (INVx1_ASAP7_75t_R)
    net frame_advance fanout 17, wire capacitance 71.1 fF

``repair_design`` now buffers the copies' enable nets before setup repair
(commit dd5f63a). Setup repair then started at -250.6 ps, on the NAK
sequence that crosses from CK_FAB through a 12-bit compare into the fetch
stall gate's enable, and ended at -14.8 ps. Hold repair placed 3,182 HB4
delay cells. The insertion and skew of both domains, from the tree
database with placement parasitics (runs/cts_flow_clocks.txt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - CK_TX min / max / mean (ps)
     - CK_TX skew (ps)
     - CK_FAB max (ps)
     - CK_FAB skew (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - FULL, SS
     - 281.5 / 332.9 / 307.1
     - 51.5
     - 203.4
     - 50.9
     - -14.4
     - -38.2
   * - FULL, FF
     - 182.4 / 233.8 / 201.0
     - 51.3
     - 145.1
     - 45.9
     - +183.4
     - -22.1
   * - HALF, SS
     - 281.5 / 333.0 / 307.1
     - 51.5
     - 203.4
     - 50.9
     - +1.8
     - -38.4

The SRAM clock pins lie within 21.3 ps of each other in CK_TX and 12.4 ps in
CK_FAB, inside each domain's spread.

HALF insertion equal to FULL
----------------------------

The HALF latency reads 0.1 ps above FULL, where earlier trials put it
5.7 ps above. From the bare tree at SS: ``ck_txf`` and ``ck_txh`` are
adjacent north pins, each buffered by two BUFx16f to the mux, and arrive at
A1 and B1 at 75.6 and 77.0 ps. The AO222's B1 arc is 1.7 ps faster than its
A1 arc, so both reach the mux output at 113.6 ps. In the earlier trials the
mux stood elsewhere, and the two input wires differed.

SHIFT hold
----------

On the bare tree, 902 endpoints missed hold at FF in SHIFT, down to
-101.8 ps. 332 of them were functional D inputs of scan flops, mostly
synchronizer first stages, timed as CK_SCAN paths between the CK_FAB and
CK_TX trees. With scan_en at 1 the SDFH cell stores SI whatever D is, but
its Liberty carries an unconditional hold check on D. That check alone is
now cut in SHIFT (commit d99767b). On the repaired tree database the SHIFT
hold misses left are the configuration response outputs against the
tester (-26.0 ps, 19 ports, launched from the early CK_FAB tree) and four
scan inputs.

Global route
------------

No overflow, 21.6% of the resources used. Setup -48.5 ps and TNS
-3,177 ps before repair, -25.7 ps and 17 failing endpoints after it, led by
the CRC partial sums, the credit return arithmetic and ``nak_sync``'s NAK
count capture. Hold at FF -35.3 ps on a scan input that ``repair_timing``
leaves (RSZ-0064).

Detailed route
--------------

``make route`` placed filler and decap cells, then routed in 1 h 41 min on 8
threads (peak 24.8 GB). The first iteration left 15,100 violations, mostly
on M2 and M3 (eol keep-out, recheck and shorts); the next ones left 1,728,
823, 8 and then none. Wire length 517,168 um, 570,434 vias, 1,432 um of it
on M7 and none above. check_antennas found nothing; ASAP7 has no antenna
rules.

Sign-off on the routed database
-------------------------------

The final database, DEF and netlist were written from the routed database
with no ECO round (``flow/6_1_final.tcl``, called directly, because the
make chain then led through the ECO stages), and the GDS was streamed from
that DEF. ``signoff run --only layout`` and ``--only timing`` then ran on
it, each with its own output folder. The whole command was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, antenna, power
     - pass (each failed only on a stale pending row, now removed)
   * - corners, parasitics
     - pass, likewise
   * - ir
     - open: 3.30% on VDD (23.1 mV at a queue register file) and 4.18% on
       VSS (29.2 mV among the align stall gate's leaf buffers), limit 2.5%
   * - electrical
     - open: 14 input ports reach logic with no buffer
   * - slack
     - open, see below
   * - sdc, exceptions
     - pass
   * - clocks
     - open: clock-pin slew at TT 87.2 ps against 60 ps on one of 7,442
       pins (a CK_FAB leaf); insertion and port skew pass
   * - constrained
     - fail: the SHIFT cut on scan flops' D hold also removed the only hold
       check of 567 input ports; the cut now starts at registers only
       (signoff --early passes on the next placed database)
   * - size, equiv, crossings (logic group, from a checkout of that RTL)
     - pass (43,717 synthesized cells)
   * - structure
     - open: ten read-response bits that no register sets and nine
       reserved status inputs, now listed under ``[[allow]]``
   * - lvs
     - pass (metal and vias traced to the cells' pins; the kit has no
       LVS deck)

Power from the workload is 173.45 mW at TT. The command adds the
specification's 4 and 2.5 mW to each macro's own Liberty power (3.0 mW per
fakeram_256x128, 5.7 to 5.8 mW per fakeregfile_128x64), so the macros count
121.8 mW and the logic 51.6 mW. The drop is local: the median pin sees
5.8 mV (VDD) and 5.9 mV (VSS), and 196 and 285 of 177,943 pins exceed
17.5 mV. The grid between the M9 straps and the rails needs more vias or
straps over those spots.

Timing from the command, on extracted wires::

    setup/FULL/SS   -32.4 ps  u_flit_packer.inserting -> u_crc64.partial[62]  31 of 16626 endpoints
    hold/FULL/SS    -51.7 ps  scan_in[11] -> u_flit_packer.align_word[87]/SI   5 endpoints
    hold/FULL/FF    -28.9 ps  same path                                       12 endpoints
    hold/SHIFT/FF   -43.8 ps  same path                                       13 endpoints
    output_hold/SHIFT/FF  -5.5 ps  cfg_rsp_data[6]                            16 of 560 endpoints

The setup miss is the mask ``inserting`` in the packer, whose buffer tree
drives about 520 gates ahead of the CRC and FEC sums, then an AND2x4 that
takes 160 ps. The hold miss is a scan input pin with no delay ahead of a
register on a late leaf; repair_timing leaves it (RSZ-0064).

ECO round
---------

The FULL round (``flow/5_3_eco.tcl``) ran on the routed database with 4
threads. It added 21 port buffers, and repair_timing took setup from
-32.4 ps to +5.2 ps by resizing 133 cells (estimate before re-routing), and
hold from -53.2 ps to -13.5 ps; four delay cells went in by hand. Its
detailed route of the 601 touched nets ran over the whole design at about
the speed of the first route (50% of the first iteration in 21 minutes, 2,777
violations), so the run was stopped, and the SHIFT round was not reached.
Neither has a routed result.

Own checks on the final database
--------------------------------

The insertion and skew table from the routed database, with wires
extracted by the platform's rules and one corner per run
(runs/routed_clocks.txt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - CK_TX min / max / mean (ps)
     - CK_TX skew (ps)
     - SRAM pins (ps)
     - CK_FAB min / max (ps)
     - CK_FAB skew (ps)
   * - FULL, SS
     - 273.1 / 322.1 / 297.1
     - 49.0
     - 296.6 to 317.5
     - 146.1 / 179.7
     - 33.6
   * - FULL, FF
     - 178.9 / 228.2 / 197.0
     - 49.3
     - 198.1 to 220.8
     - 95.3 / 127.6
     - 32.3
   * - HALF, SS
     - 272.9 / 321.9 / 296.8
     - 49.0
     - 296.4 to 317.3
     - 146.1 / 179.7
     - 33.6
   * - HALF, FF
     - 179.2 / 228.4 / 197.2
     - 49.3
     - 198.3 to 221.0
     - 95.3 / 127.6
     - 32.3

Its setup figure (-32.4 ps, TNS -435.8 ps, FULL at SS) equals the sign-off
command's. The SLVT share of the final database is 11.9% of 56,390 cells
(``scripts/slvt_share.py``), and the scan shift simulation of the final
netlist passes through all 18 chains (384 to 421 flip-flops, 7,420 in all).

Not run
-------

The whole ``signoff run``, DRC to its end, the rtl check and gate-level
simulation on this database.
