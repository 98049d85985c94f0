Clock insertion and skew
========================

CK_TX reaches its 6,079 registers and 16 SRAM clock pins from ``ck_txf`` or
``ck_txh`` through the clock mux ``u_tx_clock_mux.u_mux`` and one tree that
carries both rates. CK_FAB reaches its 1,548 registers and 8 SRAM write
clocks from ``ck_fab`` through the root mux ``u_fab_clock_root.u_mux``. The
specification's limits are an insertion delay of 350 ps or less at SS, the
mux included for CK_TX, and a skew of 80 ps or less over all sinks of a
domain, SRAM clock pins included.

Run
---

The figures come from a copy of ``final/6_final.odb`` of a clean run of
commit ff4ce2c (``make signoff`` from an empty build folder, RTL of
f34d972). ``make clock-table`` (flow/records.mk) runs flow/report_clocks.tcl
on it as ``make clocks-final`` does, in FULL and HALF at SS and FF, with the
wires extracted by the platform's RCX rules. For this record
report_clocks.tcl also prints OpenSTA's ``report_clock_latency`` and
``report_clock_skew`` after its own table, whose figures are unchanged.

The script's latency of a sink is its clock arrival midway between early
and late, which is the latency without the 5% derates. Insertion is the
latest sink of the domain and skew the spread over all its sinks. The SRAM
figures rest on the abstract fakeram views and are estimates.

Table
-----

.. list-table:: Latency and skew in ps, flow/report_clocks.tcl, and OpenSTA's own figures with the derates
   :header-rows: 1

   * - Mode
     - Corner
     - Domain
     - Insertion
     - Skew
     - Registers
     - SRAMs (estimate)
     - OpenSTA latency, skew
     - OpenSTA setup, hold skew
   * - FULL
     - SS
     - CK_TX
     - 321.6
     - 59.2
     - 262.4 to 316.3
     - 283.2 to 321.6
     - 241.5 to 347.9, 106.4
     - 192.1, -135.4
   * - FULL
     - SS
     - CK_FAB
     - 196.4
     - 28.2
     - 168.2 to 193.3
     - 189.2 to 196.4
     - 153.7 to 210.4, 56.7
     - 70.2, -86.9
   * - FULL
     - FF
     - CK_TX
     - 231.3
     - 59.6
     - 171.7 to 227.8
     - 191.6 to 231.3
     - 158.1 to 249.3, 91.2
     - 155.2, -108.1
   * - FULL
     - FF
     - CK_FAB
     - 135.8
     - 26.6
     - 109.2 to 135.8
     - 126.6 to 135.2
     - 100.4 to 147.1, 46.7
     - 64.4, -65.4
   * - HALF
     - SS
     - CK_TX
     - 319.0
     - 59.2
     - 259.8 to 313.6
     - 280.6 to 319.0
     - 238.9 to 345.2, 106.3
     - 220.2, -135.1
   * - HALF
     - SS
     - CK_FAB
     - 196.4
     - 28.2
     - 168.2 to 193.3
     - 189.2 to 196.4
     - 153.7 to 210.4, 56.7
     - 70.2, -86.9
   * - HALF
     - FF
     - CK_TX
     - 229.2
     - 59.6
     - 169.6 to 225.6
     - 189.5 to 229.2
     - 156.1 to 247.1, 91.1
     - 183.2, -107.7
   * - HALF
     - FF
     - CK_FAB
     - 135.8
     - 26.6
     - 109.2 to 135.8
     - 126.6 to 135.2
     - 100.4 to 147.1, 46.7
     - 64.4, -65.4

The OpenSTA columns are those of the clock that reaches CK_TX in the mode,
CK_TXF in FULL and CK_TXH in HALF, from rising edge to rising edge. By the
script's figures every domain meets both limits in both modes. The latest
CK_TX sink at SS is an SRAM clock pin
(``u_replay_buffer.g_bank[1].g_lane[0].u_replay_ram.u_ram/clk``), 28.4 ps
under the limit in FULL and 31.0 ps in HALF, and the latest CK_TX register
is at 316.3 ps. The CK_TX skew of 59.2 ps at SS leaves 20.8 ps.

Why the figures differ
----------------------

The script gives each sink one latency without derates and takes the spread
over the domain's register and SRAM clock pins. ``report_clock_latency``
takes the earliest early arrival (5% fast) and the latest late arrival (5%
slow), so its skew adds the derates at both ends, 47.2 ps for CK_TX in FULL
at SS. ``report_clock_skew`` takes the
worst launch and capture pair of the timed paths, with the derates, the
clock uncertainty (28 ps setup on CK_TXF, 56 ps on CK_TXH, 30 ps on CK_FAB,
8 ps hold) and the credit for the common path. Its CK_TX setup pair ends at
the clock pin of a stall clock gate inside the tree
(``u_fetch_gate_leaf_5/CLK``, 161.0 ps in FULL at SS), which is no register
sink, and its hold pair ends at the latest SRAM pin. The tool's figures are
therefore larger than the script's. By OpenSTA's figures the CK_TX skew is
over 80 ps in every column, and so is the CK_FAB hold pair at SS (86.9 ps).
