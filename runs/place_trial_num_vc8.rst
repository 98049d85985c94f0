First placement of the full RTL (NUM_VC = 8)
============================================

The first synthesis of the whole RTL (``NUM_VC`` = 8, the working tree just
before commit 7aa7cf0, whose last edits to the CK_TX units came after it) was
taken through the floorplan, power grid, scan swap and stitch, global
placement and repair stages of the flow (``make place place-report
check-floorplan early``, 8 threads, 18 minutes). It decided that the
pipeline needs no RTL change for timing before the clock tree, and that the
design is about 10% above the planned size, which led to the ``NUM_VC``
sizing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 52,614 (16 macros, 8,392 flip-flops, 3 clock gates)
   * - die
     - 247.05 x 164.70 um, 52.1% starting utilization
   * - cells after repair
     - 54,988, 55% utilization
   * - FULL, SS, ideal clocks
     - WNS -2.3 ps, TNS -2.3 ps, one endpoint
   * - HALF, SS, ideal clocks
     - WNS +6.9 ps, TNS 0
   * - hold, FF, before any hold repair
     - -5.2 ps
   * - SLVT share after repair
     - 5.4%
   * - scan chains
     - 4 of 472 to 473 flip-flops on CK_FAB, 12 of 539 to 540 on CK_TX

The one failing path runs from the slot alignment register into the CRC
partial sums (13 cells, mostly XOR and XNOR, with two placement buffers on
a 4-load net)::

    Endpoint: u_crc64.partial[51]$_DFF_P_ (clocked by CK_TXF)
    u_crc64.partial[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.75  892.01   -2.26 (VIOLATED)
    u_credit_arbiter.return_gain[112]$_SDFF_PP0_/D      884.91  880.42    4.49 (MET)

The next paths, in the credit arbiter's return arithmetic, met by 4 to 8 ps.
Repair stops at zero slack, so many endpoints sit just above it, and the
clock tree will take some of that margin. The picture (``placed_num_vc8.png``)
shows the replay SRAM pairs in the middle band with their channels filled by
the replay write registers, the queue SRAM row in the south band, and most of
the XOR logic of the CRC and FEC packed between the two replay halves. The
north strip is almost empty: the output registers sit near the middle of the
north edge rather than under their pins.

Not checked in this run: the clock tree, routing, and any crossing, because
the ``[[crossing]]`` entries were not yet written.
