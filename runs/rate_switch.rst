Rate switch
===========

CK_TX is the output of one AO222 gate, ``u_tx_clock_mux.u_mux``, whose
terms are ``ck_txf`` with the full-rate enable (A1, A2), ``ck_txh`` with the
half-rate enable (B1, B2) and ``ck_scan`` with ``scan_mode``. Each enable
comes from a two-flop synchronizer clocked on the falling edge of its own
clock, and rises only once the other enable is seen low. The requirement is
ten switches between CK_TXF and CK_TXH under traffic, with no CK_TX pulse
under 470 ps, each switch complete within 64 CK_TXH cycles (120.5 ns) of the
register write, and no flit lost, duplicated or reordered.

Switches in zero-delay simulation
---------------------------------

The clock pulse test (``tests/run_clock_pulse.sh``, Verilator 5.046) makes
ten switches under 90% traffic, alternately to HALF and to FULL. CK_TXF has
half periods of 470 and 471 ps and CK_TXH of 941 ps, and every edge of the
internal CK_TX net is timed at 1 ps resolution. The test prints one row per
switch.

- Start is the write of ``CONTROL.rate_half`` as the link partner sees it on
  the fabric stream, or the end of the switch before if that is later.
- End is the clock edge that launched the first word at the new rate.
- Cycles is the time from start to end in CK_TXH periods (1.882 ns), the
  figure that the partner holds to 64.
- The pulses and flits of a row are those from its start to the start of
  the next switch, and to the end of the run for the tenth, so that every
  pulse and flit after the first write is counted exactly once. Lost,
  duplicated and reordered flits are the far end's counts.

.. list-table:: Clock pulse test, commit db6db6e (RTL of f34d972)
   :header-rows: 1

   * - Switch
     - To
     - Start (ns)
     - End (ns)
     - CK_TXH cycles
     - Shortest high (ps)
     - Shortest low (ps)
     - Flits checked
     - Lost, duplicated, reordered
   * - 1
     - HALF
     - 339.500
     - 367.601
     - 14.93
     - 470
     - 471
     - 27
     - 0, 0, 0
   * - 2
     - FULL
     - 551.500
     - 586.366
     - 18.53
     - 470
     - 471
     - 78
     - 0, 0, 0
   * - 3
     - HALF
     - 868.500
     - 896.443
     - 14.85
     - 470
     - 471
     - 63
     - 0, 0, 0
   * - 4
     - FULL
     - 1347.500
     - 1386.216
     - 20.57
     - 470
     - 471
     - 119
     - 0, 0, 0
   * - 5
     - HALF
     - 1823.500
     - 1854.381
     - 16.41
     - 470
     - 471
     - 53
     - 0, 0, 0
   * - 6
     - FULL
     - 2227.500
     - 2268.874
     - 21.98
     - 470
     - 471
     - 69
     - 0, 0, 0
   * - 7
     - HALF
     - 2513.500
     - 2541.311
     - 14.78
     - 470
     - 471
     - 26
     - 0, 0, 0
   * - 8
     - FULL
     - 2714.500
     - 2752.548
     - 20.22
     - 470
     - 471
     - 122
     - 0, 0, 0
   * - 9
     - HALF
     - 3200.500
     - 3228.241
     - 14.74
     - 470
     - 471
     - 46
     - 0, 0, 0
   * - 10
     - FULL
     - 3553.500
     - 3590.038
     - 19.41
     - 470
     - 471
     - 174
     - 0, 0, 0

The run reads ``BENCH PASS`` with 7,090 CK_TX pulses, a shortest high of
470 ps and low of 471 ps, and a worst switch of 21.98 CK_TXH cycles (switch
6, HALF to FULL) against the limit of 64. Each enable changed only while its
own clock was low. The test recomputes each row's cycles from the partner's
times and fails unless the worst row equals the partner's own worst figure.

The test was seen to fail on three bad inputs, each in a copy of the sources.

.. list-table:: Clock pulse test on bad inputs
   :header-rows: 1

   * - Bad input
     - Result
   * - CK_TXF high for 469 ps
     - ``BENCH FAIL: 2155 errors``, shortest high 469 ps
   * - full-rate synchronizer flops on the true ``ck_txf``
     - ``BENCH FAIL: 10 errors``, the full-rate enable changing while
       ``ck_txf`` was high
   * - row cycles taken in CK_TXF periods
     - ``BENCH FAIL: 1 errors``, table worst 43.968 against the partner's
       21.984 CK_TXH cycles

The bench run ``rate_switch`` (``tb/link_tx_tb.sv``) makes its own ten
switches, two of them during a replay, and prints only its worst switch.
The Plan (section Verification) gives 21.9 CK_TXH cycles for it at commit
67de036. It was not run again for this record.

Zero delay means that every CK_TX pulse equals a phase of its source clock.
The cells' own delays are in the static figures below.

Static timing on the routed database
------------------------------------

``make rate-switch-sta`` (flow/records.mk) runs flow/report_rate_switch.tcl
in an openroad run of its own for each mode and corner, FULL, HALF and SHIFT
at SS and at FF. Each run reads one corner's libraries, with the clock
gates' conditional arc taken out of a run-time copy of the sequential
libraries, rewrites the port buffer names, extracts the wires with the
platform's RCX rules, reads the mode's constraints after the extraction and
propagates the clocks. Every figure is taken twice, with the derates of the
constraints (5% early and late on cells and nets, 10% on the SRAMs) and
again after ``unset_timing_derate``.

The figures below come from ``final/6_final.odb`` of the release 1.1 run
(commit 1e3356b, ``make signoff`` from a fresh clone, RTL of f34d972), read
by the scripts committed with this record.

Enable checks
^^^^^^^^^^^^^

Each enable is checked against its own clock at the AO222 inputs by the
data checks of the constraints: setup before the rising edge of its clock
at A1 or B1, hold past the falling edge. The slacks are the same in FULL,
HALF and SHIFT.

.. list-table:: Enable data checks at u_tx_clock_mux.u_mux, slack in ps
   :header-rows: 1

   * - Corner
     - Enable (pin)
     - Setup, derated
     - Hold, derated
     - Setup, no derates
     - Hold, no derates
   * - SS
     - ``full_enable`` (A2)
     - +12.9
     - +341.6
     - +39.2
     - +367.1
   * - SS
     - ``half_enable`` (B2)
     - +474.2
     - +325.4
     - +499.5
     - +349.9
   * - FF
     - ``full_enable`` (A2)
     - +204.0
     - +186.4
     - +219.2
     - +201.4
   * - FF
     - ``half_enable`` (B2)
     - +658.6
     - +176.5
     - +673.2
     - +190.8

The full-rate setup at SS is the closest. The enable is launched on the
falling edge of ``ck_txf``, whose path to the synchronizer passes 17 BUFx16f
cells before ``u_full_clock_inv``: 14 delay buffers that the clock-tree
stage inserted to balance the latency of CK_TXF (``delaybuf_12_CK_TXF`` to
``delaybuf_25_CK_TXF``), ``clkbuf_regs_0_CK_TXF`` and the two buffers of
the ``ck_txf_regs`` tree. With the derates the edge reaches the flop
359.7 ps late, near the latency of the CK_TX registers, while the capture
edge reaches A1 after 57.7 ps. The enable flops stand beside the mux, but
their clock latency takes most of the half period that the Plan (section
Clock mux) leaves for this path.

Pulse widths
^^^^^^^^^^^^

The high phase at a pin is the arrival of its falling edge less that of its
rising edge, and the low phase runs from the falling edge to the next rising
edge. A bound takes the early arrival of the edge that closes the phase and
the late arrival of the edge that opens it. Without derates the early and
late arrivals still differ, by the pin capacitance ranges of the Liberty
models and by the AO222's conditional arcs (A1 to Y under each state of B1,
B2, C1 and C2), so the nominal figure takes both edges late. Each group
gives its shortest high and shortest low, which may be at different pins.
The groups are the mux output, the 6,079 register clock pins and the 16 SRAM
clock pins under it. The 431 dummy loads of the tree are left out.

.. list-table:: CK_TX high and low phase in ps, shortest of each group (limit 470)
   :header-rows: 1

   * - Mode
     - Corner
     - Figure
     - Mux output
     - Registers
     - SRAMs (estimate)
   * - FULL
     - SS
     - bound, derated
     - 461.33, 435.53
     - 432.68, 374.35
     - 440.70, 374.69
   * - FULL
     - SS
     - bound, no derates
     - 471.20, 445.95
     - 462.96, 407.71
     - 471.80, 408.77
   * - FULL
     - SS
     - nominal, no derates
     - 488.75, 452.42
     - 496.88, 429.59
     - 503.22, 429.68
   * - FULL
     - FF
     - bound, derated
     - 462.89, 451.31
     - 443.76, 407.41
     - 446.94, 408.05
   * - FULL
     - FF
     - bound, no derates
     - 469.20, 457.95
     - 463.72, 431.56
     - 466.92, 432.36
   * - FULL
     - FF
     - nominal, no derates
     - 479.49, 461.69
     - 483.32, 445.69
     - 486.48, 445.45
   * - HALF
     - SS
     - bound, derated
     - 932.04, 906.06
     - 903.33, 844.77
     - 911.35, 845.11
   * - HALF
     - SS
     - nominal, no derates
     - 959.69, 922.66
     - 967.82, 899.83
     - 974.15, 899.92
   * - HALF
     - FF
     - bound, derated
     - 933.66, 921.83
     - 914.50, 877.89
     - 917.68, 878.52
   * - HALF
     - FF
     - nominal, no derates
     - 950.41, 931.94
     - 954.25, 915.94
     - 957.41, 915.70
   * - SHIFT
     - SS
     - bound, derated
     - 4997.44, 4945.03
     - 4970.19, 4884.67
     - 4978.23, 4885.01
   * - SHIFT
     - FF
     - bound, derated
     - 5001.25, 4954.09
     - 4983.12, 4910.66
     - 4986.30, 4911.29

Each cell gives the high phase, then the low phase. HALF and SHIFT meet the
limit in every figure, and the rows left out for them are longer than the
derated bound shown. FULL misses it at both corners. The nominal figures are
short on the low phase only. The bounds, which add the early and late
spread, are short on both phases, except the high phase at SS without
derates at the mux output (471.20 ps) and at the SRAM pins (471.80 ps). The
nominal low phase at the worst register pin at SS
(``u_tx_output.tx_data[92]$_DFFE_PP_/CLK``) is 429.59 ps, 40.41 ps under the
limit, and 445.69 ps at FF. At the mux output it is 452.42 ps at SS. The
SRAM figures rest on the abstract fakeram views and are estimates.

OpenSTA's own pulse-width check, with 470 ps set on the clock at the mux by
``set_min_pulse_width``, reported nothing in any of the six runs. The
sign-off help notes that this report is empty for a clock that an exception
starts from, and every clock here starts a ``set_max_delay``.

Cause of the short low phase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In every cell of the path the falling output is slower than the rising
one, so the falling edge of CK_TX arrives later than the rising edge, and
the low phase that follows it is shorter by the difference. The path to
the worst register pin at SS, nominal figures without derates:

.. list-table:: Shortening of the low phase along the clock path to u_tx_output.tx_data[92], SS
   :header-rows: 1

   * - Cell
     - Type
     - Low phase shortened (ps)
   * - ``clkbuf_0_ck_txf``
     - BUFx16f_ASAP7_75t_SL
     - 3.90
   * - ``clkbuf_1_0__f_ck_txf``
     - BUFx16f_ASAP7_75t_SL
     - 2.23
   * - ``u_tx_clock_mux.u_mux``
     - AO222x2_ASAP7_75t_SL
     - 13.50
   * - ``delaybuf_11_CK_TXF``
     - BUFx16f_ASAP7_75t_SL
     - 3.54
   * - ``clkbuf_regs_1_CK_TXF``, ``clkbuf_0_clk_tx_regs``,
       ``clkbuf_4_5__f_clk_tx_regs``
     - BUFx16f_ASAP7_75t_SL
     - 2.20, 1.77, 1.48
   * - ``clkbuf_1_0_0_clk_tx_regs``, ``clkbuf_2_1_0_clk_tx_regs``,
       ``clkbuf_3_2_0_clk_tx_regs``
     - BUFx12f_ASAP7_75t_SL
     - 1.66, 1.10, 0.93
   * - ``clkbuf_leaf_39_clk_tx_regs``
     - BUFx12f_ASAP7_75t_SL
     - 11.00
   * - wires (port to ``clkbuf_0_ck_txf``, ``clkbuf_4_5__f_clk_tx_regs``
       to the leaf buffer, the other ten)
     -
     - -1.46, -0.81, -0.02
   * - total, from 470.59 ps at ``ck_txf``
     -
     - 41.00

The mux and the leaf buffer give more than half of it. The leaf buffer takes
its input over a wire of 50.6 ps (late rise) from
``clkbuf_4_5__f_clk_tx_regs``, and with that slow edge it gives 11.00 ps,
against 0.93 to 1.66 ps for the same cell type higher in the tree. At FF the
mux gives 6.30 ps and the same leaf buffer 12.11 ps. Over the whole tree at
SS the AO222 gives 13.50 ps, a BUFx12f 3.43 ps on average (376 cells) and a
BUFx16f 1.54 ps (428 cells), while the 35 ICGx2 clock gates lengthen the low
phase by 0.47 ps on average.

Fixes studied
^^^^^^^^^^^^^

A study on a copy of the clean-checkout run's final database, held in
memory and never written back, with that run's SPEF and the FULL
constraints, measured what each change would give. New cells were not
legalized and their nets were taken as 0.5 fF. The script reproduces that
run's own figures (429.80 and 445.81 ps at the worst register pin, 452.40
and 461.67 ps at the mux output). The study therefore stands on the
clean-checkout run's database (commit ff4ce2c), whose nominal FULL figures
differ from the release run's by 0.34 ps or less, the release run's
as-routed low phase at that pin being 429.46 ps at SS and 445.56 ps at FF.
Figures are nominal without derates, shortest high and low over the 6,079
register clock pins.

The library gives every buffer of the tree a slower fall than rise at the
slews and loads it sees (BUFx12f 1.2 to 2.1 ps at trunk slews, 3.5 to 11.1
ps at leaf slews at SS), and every inverter the reverse. The AO222's fall
depends on the other clocks: with ``ck_txh`` (B1) or ``ck_scan`` (C1) high its
pull-up is slower, and the library's one unconditional arc is that worst
state (+13.5 ps at SS in SLVT). A NAND2 for each source into a NAND3, with
``ck_txf`` on the NAND3's A input, gives -0.7 ps at SS and -0.3 ps at FF in
SLVT, because the disabled branches hold the NAND3's other inputs still.

.. list-table:: CK_TX high and low phase in FULL, ps, with each change (limit 470)
   :header-rows: 1

   * - Change
     - Kind
     - SS high, low
     - FF high, low
     - SS insertion
   * - as routed
     -
     - 496.62, 429.80
     - 483.07, 445.81
     - 269.9 to 327.1
   * - AO222 in LVT or RVT
     - swap after the tree
     - low 424.56 or 415.71
     - low 444.12 or 441.36
     -
   * - leaf buffers in RVT
     - swap after the tree
     - 497.36, 436.08
     - 483.57, 450.70
     - 281.6 to 352.2
   * - NAND2 per source into NAND3
     - RTL and constraints
     - 479.17, 447.30
     - 475.13, 453.75
     - 267.9 to 325.1
   * - leaf input slews held to 40 ps (modelled)
     - tree setting
     - 496.62, 436.45
     - 483.07, 453.38
     - 269.9 to 321.8
   * - NAND mux and leaf slews of 40 ps
     - RTL, tree setting
     - 479.17, 453.94
     - 475.13, 461.32
     - 267.9 to 319.8
   * - inverter after the mux, INVx5 at the tree ends
     - script after the tree
     - 468.07, 448.66
     - 462.37, 459.74
     - 280.3 to 358.9
   * - NAND mux, inverter tree of INVx8, leaf slews of 40 ps
     - RTL, tree setting, script
     - 465.51, 463.66
     - 469.41, 467.99
     - 237.9 to 330.2

No change reaches 470 ps at both corners. The best, the NAND mux with an
inverting tree, leaves 6.9 ps of distortion at SS and 2.6 ps at FF, and its
latency spread (92 ps at SS) breaks the 80 ps skew limit. The same stage
differs by up to about 2 ps between SS and FF, so a distortion under the
0.59 ps that the rule leaves is not reachable with these cells. The 35 clock
gates need the true clock, so an inverter arrangement cannot cancel the
error below them. The NOR and OA222 muxes lost their rising arrival in the
database runs, so their figures come from the library alone.

The largest single gain is the NAND mux, an RTL change of
``tx_clock_mux`` with its constraints, which takes 17.5 ps of the 40.8 ps at
SS and 7.9 ps of 24.8 ps at FF. A tree setting that keeps the leaf buffers'
input slews near 40 ps would take another 6.6 and 7.6 ps. Neither is in the
design, whose RTL is frozen, and even both would leave 9 to 17 ps. The
specification's rule is therefore kept for the mux's switching, which the
zero-delay test checks, and the shortfall at the clock pins stands in
signoff/pending with the release 1.1 run's figures.

Timed simulation
----------------

No timed run of the ten switches was made, because neither installed
simulator can run the project's testbench on the netlist with SDF delays.

- Icarus Verilog 13.0 does not compile the testbench. The fabric driver and
  the link partner use unpacked structs (``sorry: Unpacked structs not
  supported`` at ``tb/fabric_driver.sv`` line 24 and ``tb/link_partner.sv``
  lines 34, 39, 45 and 52) and assignment patterns in task arguments
  (syntax errors at ``tb/fabric_driver.sv`` lines 269 to 303 and
  ``tb/link_partner.sv`` lines 758 to 997). The clock pulse test and the
  bench (``link_tx_tb``) both stop there.
- Verilator 5.046 compiles the testbench but not the delays. It ignores
  ``$sdf_annotate`` and the cells' specify blocks (``SPECIFYIGN``), and of a
  rise and fall delay pair on an assignment it keeps the first
  (``RISEFALLDLY``), so it cannot show the unequal rise and fall delays that
  the pulse figures above come from.

The netlist side was tried in Icarus alone, with a scratch top level that
drives only the clocks and resets, first on the clock-tree database's
netlist (``write_verilog``) with an SDF from OpenSTA's ``write_sdf``. It
elaborated only after four changes.

- The kit's Verilog models cover the RVT cells only, so renamed copies stood
  in for the LVT and SLVT cells.
- Icarus needs ``-ginterconnect`` and takes the typical value of a triple.
  From OpenSTA's default ``(min::max)`` triples it took no delay, so the
  SDF was written with ``-include_typ``.
- In a one-cell test Icarus read the SDF values in the module's time unit
  and not in the file's ``TIMESCALE``, so the cells were compiled at 1 ps.
- Icarus split the flat netlist's escaped names
  (``u_crc64.crc_word[511]$_DFF_P_``) at each dot and reported 106,941
  ``Submodule ... not found`` errors in the first 107,916 lines of the SDF,
  so netlist and SDF were given plain names.

Even then the asynchronous set and reset paths of ``DFFASRHQNx1``, the
cell of the mux's synchronizers, are dropped (``ifnone with an
edge-sensitive path is not supported``), no timing check (setup, hold,
width) is evaluated, and 34 interconnect delays in the part read could not
be placed. The annotation had read 6.0 MB of the 54 MB SDF after 19.5
minutes of CPU time, when it was stopped.

The routed netlist (``final/6_final.v`` of the clean run) compiles in the
same way, with an SDF written from the final database after extraction at
SS without derates. With its escaped names the annotation gave 2,838
``Submodule ... not found`` errors in the first 16,693 lines of the SDF
within 5 minutes, and it was stopped.

Open items
----------

- No timed simulation of a switch exists, so the pulses during a change of
  clock are known only from zero-delay simulation. The static figures above
  cover steady operation at each rate.
- The bench ``rate_switch`` was not run again. Its per-switch figures are
  not printed, and the table above is the clock pulse test's.
- The SRAM clock pin figures rest on the abstract fakeram views.
- The proposed fixes were not tried, and the tree was not changed.
