Global-route trial at NUM_VC 5
==============================

The global-route stage (``make grt``, ``flow/5_1_global_route.tcl``) was run
once on the clock-tree database of the ``NUM_VC`` = 5 trial, with signals on
M2 to M7, clocks on M4 to M7 and a layer adjustment of 0.25. It decided that
routing resources are not the limit. The reserved M7 tracks are blockages of
the floorplan, so the M7 capacity below is what is left after them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              684489        208855           30.51%             0 /  0 /  0
    M3              892893        316873           35.49%             0 /  0 /  0
    M4              688257        135095           19.63%             0 /  0 /  0
    M5              803025        109305           13.61%             0 /  0 /  0
    M6              640607        107015           16.71%             0 /  0 /  0
    M7              455554          1181            0.26%             0 /  0 /  0
    Total          4164825        878324           21.09%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 596836 um

With global-route parasitics the worst setup slack is -66.5 ps and the total
-5,325.0 ps, against -32.6 ps and -307.6 ps with the placement estimates of
the clock-tree stage, and the worst hold slack is -22.4 ps. The stage runs no
repair, so these figures show what timing repair after global routing has to
recover. The worst endpoints of each clock group, from a timing report on the
same database with global-route parasitics::

    u_fetch_gate.g_x2.u_icg/ENA (ICGx2_ASAP7_75t_R)          1034.51 1101.00  -66.49 (VIOLATED)
    u_crc64.partial[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       1225.14 1287.21  -62.06 (VIOLATED)
    u_credit_arbiter.return_gain[36]$_SDFF_PP0_/D            1185.14 1238.48  -53.34 (VIOLATED)
    u_nak_sync.nak_gray[0]$_SDFFE_PP0P_/D (CK_FAB)           1113.64 1146.07  -32.43 (VIOLATED)

Three causes stand out for the next run. The enable of the fetch stall gate
is checked at a gate that sits at trunk level, so it gets an early clock
while its logic is launched from late leaves; cloning the gates down to leaf
clusters moves its check to leaf latency. The CRC partial sums and the credit
return arithmetic, which met by 2 to 8 ps after placement, lose about 60 ps
when global-route parasitics replace the placement estimates. The nets behind
that loss have not been read yet; splitting the XOR trees one stage further
and placing that block more tightly are the RTL and floorplan options. The CK_FAB miss is the NAK
capture into ``nak_sync``.

Not run: detailed routing, and timing repair after global routing.
