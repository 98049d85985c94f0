NUM_VC sizing at the first synthesis
====================================

The specification asks for about 48,000 cells and accepts ``NUM_VC`` from 4
to 16. The RTL of commit 8124f1b was synthesized with the flow's synthesis
settings (slow corner, ``-noabc`` flow, LVT, RVT and SLVT allowed) once for
each value below. Each count is the ``cells`` line of the synthesis report,
macros included.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - Cells
     - Area (um2, with 13,483 um2 of macros)
     - Distance from 48,000
   * - 4
     - 45,834
     - 19,521
     - -2,166
   * - 5
     - 47,661
     - 19,761
     - -339
   * - 6
     - 49,119
     - 19,978
     - +1,119
   * - 7
     - 51,247
     - 20,250
     - +3,247
   * - 8
     - 52,940
     - 20,488
     - +4,940

Each VC adds about 1,800 cells: its credit counter, return and limit
arithmetic in the arbiter, its queue pointers and their Gray crossings, and
its stored slot counts for the header. ``NUM_VC`` = 5 comes nearest and is
the delivered value. The partition depth stays at 16 words, so 80 of the 128
queue rows are used, and a one-VC stream still reaches full rate.

The runs were made with ``VERILOG_TOP_PARAMS="NUM_VC n" make synth
FLOW_DIR=build/flow_vcn``. Nothing else in the flow was changed between them.
