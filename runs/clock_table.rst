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

The figures come from ``final/6_final.odb`` of the release 1.1 run (commit
1e3356b, ``make signoff`` from a fresh clone, RTL of f34d972).
``make clock-table`` (flow/records.mk) runs flow/report_clocks.tcl on it as
``make clocks-final`` does, in FULL and HALF at SS and FF, with the wires
extracted by the platform's RCX rules. For this record report_clocks.tcl
also prints OpenSTA's ``report_clock_latency`` and ``report_clock_skew``
after its own table, whose figures are unchanged. The run's own ``make
clocks-final`` gave the same table in all four runs.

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
     - 321.0
     - 58.9
     - 262.0 to 318.0
     - 283.4 to 321.0
     - 241.0 to 347.4, 106.5
     - 181.3, -135.3
   * - FULL
     - SS
     - CK_FAB
     - 206.5
     - 41.5
     - 165.0 to 206.5
     - 190.6 to 197.1
     - 151.3 to 224.9, 73.6
     - 81.7, -103.0
   * - FULL
     - FF
     - CK_TX
     - 231.0
     - 57.3
     - 173.6 to 229.7
     - 191.5 to 231.0
     - 160.6 to 249.1, 88.5
     - 142.8, -106.5
   * - FULL
     - FF
     - CK_FAB
     - 151.1
     - 43.1
     - 108.0 to 151.1
     - 128.0 to 135.5
     - 99.5 to 164.2, 64.6
     - 82.5, -84.1
   * - HALF
     - SS
     - CK_TX
     - 318.5
     - 58.9
     - 259.5 to 315.4
     - 280.9 to 318.5
     - 238.6 to 344.8, 106.3
     - 209.4, -134.9
   * - HALF
     - SS
     - CK_FAB
     - 206.5
     - 41.5
     - 165.0 to 206.5
     - 190.6 to 197.1
     - 151.3 to 224.9, 73.6
     - 81.7, -103.0
   * - HALF
     - FF
     - CK_TX
     - 229.0
     - 57.3
     - 171.7 to 227.7
     - 189.6 to 229.0
     - 158.7 to 246.9, 88.2
     - 170.9, -106.0
   * - HALF
     - FF
     - CK_FAB
     - 151.1
     - 43.1
     - 108.0 to 151.1
     - 128.0 to 135.5
     - 99.5 to 164.2, 64.6
     - 82.5, -84.1

The OpenSTA columns are those of the clock that reaches CK_TX in the mode,
CK_TXF in FULL and CK_TXH in HALF, from rising edge to rising edge. By the
script's figures every domain meets both limits in both modes. The latest
CK_TX sink at SS is an SRAM clock pin
(``u_replay_buffer.g_bank[0].g_lane[0].u_replay_ram.u_ram/clk``), 29.0 ps
under the limit in FULL and 31.5 ps in HALF, and the latest CK_TX register
is at 318.0 ps. The CK_TX skew of 58.9 ps at SS leaves 21.1 ps.

Against the release run (commit b8a671d) every CK_TX figure of the script
moved by 1.1 ps or less. The CK_FAB skew rose from 30.2 to 41.5 ps at SS and
from 32.6 to 43.1 ps at FF. At SS the earliest CK_FAB register is 3.4 ps
earlier (165.0 ps) and the latest 7.9 ps later (206.5 ps), and the latest
CK_FAB sink is still a register.

Why the figures differ
----------------------

The script gives each sink one latency without derates and takes the spread
over the domain's register and SRAM clock pins. ``report_clock_latency``
takes the earliest early arrival (5% fast) and the latest late arrival (5%
slow), so its skew adds the derates at both ends, 47.6 ps for CK_TX in FULL
at SS. ``report_clock_skew`` takes the
worst launch and capture pair of the timed paths, with the derates, the
clock uncertainty (28 ps setup on CK_TXF, 56 ps on CK_TXH, 30 ps on CK_FAB,
8 ps hold) and the credit for the common path. Its CK_TX setup pair ends at
the clock pin of a stall clock gate inside the tree
(``u_fetch_gate_leaf_5/CLK``, 161.9 ps in FULL at SS), which is no register
sink. Its hold pair ends at the latest SRAM pin at SS and at a register
(``u_tx_output.tx_data[92]$_DFFE_PP_/CLK``) at FF. The tool's figures are
therefore larger than the script's. By OpenSTA's figures the CK_TX skew is
over 80 ps in every column, and so are the CK_FAB setup and hold pairs at
both corners (81.7 and 103.0 ps at SS, 82.5 and 84.1 ps at FF).
