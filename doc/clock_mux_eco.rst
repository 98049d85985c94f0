Clock mux ECO
=============

Release 1.2 changes one gate of the design. The AO222 at the output of
``tx_clock_mux`` is replaced by a NAND2 for each clock source and a NAND3 that
joins them. The change is made on the final database of release 1.1, whose
RTL, constraints and flow scripts stay as they are, so that ``make`` still
rebuilds that database exactly. The RTL, constraints and test changes are
patches in ``eco/``, which ``make`` applies to a copy in ``build/eco/src``.

Reason
------

In FULL the CK_TX low phase of release 1.1 is 452.42 ps at the mux output
and 429.59 ps at the register clock pins at SS without derate, against the
470 ps that the specification allows (Clocks and reset, CK_TX). The run
record "Rate switch", section Fixes studied, traces 13.5 ps of that loss at
SS (6.3 ps at FF) to the AO222, whose one unconditional fall arc is its
slowest state, with the other clock inputs high. In the NAND form each
disabled branch holds its NAND3 input still, and the NAND pair's own rise
and fall difference can offset that of the two root buffers of ``ck_txf``
(+4.7 ps at SS, +2.6 ps at FF). The tree below the mux keeps its own
distortion, so the register pins stay short of 470 ps. The change is an
improvement that may not meet the rule at the register pins, and the
pending row stays open unless the measured figures meet it.

Logic
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs
     - Output
   * - ``u_full_nand``
     - NAND2
     - A ``ck_txf``, B ``full_enable``
     - ``full_clock_n``
   * - ``u_half_nand``
     - NAND2
     - A ``ck_txh``, B ``half_enable``
     - ``half_clock_n``
   * - ``u_scan_nand``
     - NAND2
     - A ``ck_scan``, B ``scan_mode``
     - ``scan_clock_n``
   * - ``u_mux_nand``
     - NAND3
     - A ``full_clock_n``, B ``half_clock_n``, C ``scan_clock_n``
     - ``clk_tx``

The function is unchanged: ``clk_tx`` is ``ck_txf & full_enable | ck_txh &
half_enable | ck_scan & scan_mode``. The enable synchronizers, the select
register and their resets are not touched. The AO222 (``u_mux``) is removed.
The RTL names RVT cells, for which the kit has simulation models, and the
layout stage takes the flavour from the library tables, as the flow's
threshold swaps do.

``make eco-cells`` chooses the cells on the release database, with extracted
wires, at the loads and input slews they see there. It times every size and
flavour of NAND2 and NAND3, with each source on each NAND3 pin, and ranks
them by the difference between the high and low phase at the mux output at
SS and FF. ``ck_txf`` takes the NAND3's A pin, whose arc is the fastest. The
scan branch is not timed in FULL or HALF and takes the fastest flavour, so
that the ``ck_scan`` path stays close to the AO222's and hold in SHIFT keeps
its margin. HALF runs phases of 941 ps, twice the 470 ps bound, so its NAND2
takes the fastest flavour too, for the CK_TX insertion limit. On the release
1.8 build the SLVT NAND2 brings the mux output's rise at SS 6.3 ps earlier
than the RVT one that balances the phases best.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell in the layout
     - Distortion at the mux output, SS and FF
   * - ``u_full_nand``
     - NAND2x1_ASAP7_75t_L
     - FULL +0.01 and +0.39 ps (upstream +4.68 ps at SS)
   * - ``u_half_nand``
     - NAND2x1_ASAP7_75t_SL
     - HALF -3.88 and -1.89 ps (release 1.8 build)
   * - ``u_scan_nand``
     - NAND2x1_ASAP7_75t_SL
     - not timed
   * - ``u_mux_nand``
     - NAND3x1_ASAP7_75t_SL
     - A ``ck_txf``, B ``ck_txh``, C ``ck_scan``

The path from the ``ck_txf`` pin to the NAND2 adds +4.68 ps at SS, mostly in
the two BUFx16f root buffers. Swapping either for another size or flavour
lowers that by at most 2.3 ps and moves the arrival by up to 18.7 ps, and the
NAND pair already brings the mux output to 470 ps, so no tree cell is
changed. The layout stage can resize one root buffer in place
(``ECO_ROOT_SWAP``, empty by default), which keeps its location and routes
its two nets again.

Glitch-free switching
---------------------

A NAND2 whose enable is low holds its output high, so a NAND3 input whose
source is off never moves. The enable of a source changes only while that
source is low at its NAND2, because it is launched on the falling edge of the
same clock and must settle before the next rising edge. With its clock low the
NAND2 output is high before and after the change, so CK_TX sees no edge. An
enable rises only after the other enable has been seen low, as before, so at
most one NAND2 passes its clock at a time. ``scan_mode`` holds both enables low
through ``u_clear`` and opens ``u_scan_nand``. It changes only while the PHY
clocks and ``ck_scan`` are quiet, which the test procedure guarantees.

Constraints
-----------

Each enable must be set up before the rising edge of its own clock at its NAND2
and held past the falling edge. The patched constraints keep the release's
data checks for this, moved from the AO222 pins to the NAND2 pins (``A`` to
``B``), with the same multicycle (setup 1, hold -1) that places setup on the
next rising edge and hold on the launching falling edge. OpenSTA infers its
own clock gating check on a NAND2 only while the enable's arc to the output
is live. That arc is cut, so the inferred check does not appear, and
``set_disable_inferred_clock_gating`` on the NAND cells keeps it away if the
cut is ever lifted. With the arc live and the line removed, the inferred hold
check lands a period late under the multicycle and fails by 859 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Arcs cut with ``set_disable_timing``
   * - every mode
     - ``u_full_nand`` and ``u_half_nand`` B to Y
   * - FULL
     - ``u_half_nand`` A to Y
   * - HALF
     - ``u_full_nand`` A to Y
   * - SHIFT
     - ``u_full_nand`` and ``u_half_nand`` A to Y

The enable arcs stay cut so that an enable does not reach the registers as a
second clock. The data checks do not depend on those arcs, so both enables
keep their checks in every mode, as they had on the AO222. ``scan_mode`` is
held by case analysis in every mode, so ``u_scan_nand`` passes ``ck_scan`` in
SHIFT and holds its output high otherwise, and no check lands on it or on the
NAND3.

``make enable-checks`` reports the checks at each enable pin in every mode at
SS and FF and fails unless each enable has exactly one setup and one hold
check, launched on the falling edge of its own clock. It finds the pins by
query, so it serves the release database as well.

Placement and routing
---------------------

The ECO stage (``make eco-layout``, ``flow/eco_clock_mux.tcl``) reads the
release final database and works in one OpenROAD session:

- Remove the AO222 and the fill cells within 3 um and two rows of it, and
  create the four cells, connected as above.
- Legalize the new cells with every other cell locked, and stop if any other
  cell has moved.
- Destroy the wires of the nets whose pins changed: ``ck_txf``, ``ck_txh``,
  ``ck_scan``, ``scan_mode``, ``full_enable``, ``half_enable``, ``clk_tx`` and
  the three new nets.
- Route those nets with an incremental global route and a detailed route,
  after filling the gap. The clock NDR is taken off every other net for the
  detailed route and put back after it. The router reads routed wires back
  without their taper, so it would check those nets at double spacing at
  their pins and rework them and their neighbours. If the detailed route
  stops with DRT-1231 on a net
  that was not touched, that net's wires are destroyed too and the route is
  run again, up to four times.
- Connect the supplies, check antennas and write the database.

``make eco-gds`` then writes the final database, netlist and GDS as the
release flow does. The route runs on 14 threads, a count that is part of the
stage's stamp because the route repeats only at one count.

Clock budgets
-------------

The tree below the mux is not changed, so skew stays that of release 1.1.
The NAND pair changes insertion by its own delay against the AO222's, which
the clock table of the ECO database gives for each mode. Insertion must stay
within 350 ps at SS.

Sign-off
--------

The ECO has its own sign-off configuration with the same locked limits. Its
``[frozen]`` table starts at the release 1.1 final database and keeps ports,
pins, pin order, outline, placement and the clock tree. Under ``except`` it
lists the removed AO222, the four new cells and the two root buffers of
``clk_tx`` that see the NAND3 as their new driver. Fill cells are not part of
the placement check. ``files.synth`` is the synthesized netlist that the
release layout was built from: the NAND2 and NAND3 compute the AO222's
function, so equivalence proves the change against it, and the ``rtl`` check
compares the layout with the patched RTL. A synthesis of the patched RTL
(``make eco-synth``) maps the CRC-64 and FEC XOR trees otherwise, and on the
release 1.6 build equivalence against it left 166 of their registers
undecided. A goal bounds
``nets_rerouted`` at 250: the ten nets above, plus an allowance for the clock
trunks and neighbours that the router takes up on a routed database.
