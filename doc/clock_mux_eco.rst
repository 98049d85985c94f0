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

In FULL the CK_TX low phase at the register clock pins of release 1.1 is
429.59 ps at SS and 445.69 ps at FF without derate, against the 470 ps that the
specification allows (Clocks and reset, CK_TX). The run record "Rate switch",
section Fixes studied, traces 13.5 ps of that loss at SS (6.3 ps at FF) to the
AO222. The library's one unconditional fall arc of the AO222 is its slowest
state, with the other clock inputs high. In the NAND form each disabled branch
holds its NAND3 input still, and the same record models -0.7 ps of distortion
at SS and -0.3 ps at FF for the mux. It predicts 466.6 ps (SS) and 468.3 ps
(FF) at the mux output, and 447.3 and 453.8 ps at the register pins. The
ports-to-mux path keeps about 4.7 ps (SS) and 2.6 ps (FF), so the change
improves the figure and may still not meet 470 ps.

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
Sizes and threshold flavours of the four cells are chosen on the release 1.1
database from the library tables at the loads they see, for the smallest
difference between the rise and fall paths from ``ck_txf`` and ``ck_txh`` to
CK_TX at SS and FF. Every clock cell of the design is SLVT, and the new cells
are expected to be too.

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

OpenSTA infers a clock gating check on a NAND2 that has a clock on one input
and a data signal on the other: setup before the rising clock edge and hold
after the falling edge, for an active-high clock. This is the check that the
release's data checks stood in for on the AO222, at the same edges. The
patched constraints therefore drop the data checks and their multicycle
(setup 1, hold -1), which would move the inferred hold check a period late.
Each enable then has exactly one setup check and one hold check, both against
its own clock, shown by ``report_checks`` in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Arcs cut with ``set_disable_timing``
   * - FULL
     - ``u_half_nand`` A to Y
   * - HALF
     - ``u_full_nand`` A to Y
   * - SHIFT
     - ``u_full_nand`` and ``u_half_nand`` A to Y

The enable arcs (B to Y) of ``u_full_nand`` and ``u_half_nand`` stay cut in
every mode, so that an enable does not reach the registers as a second clock.
``scan_mode`` is held by case analysis in every mode, so ``u_scan_nand``
passes ``ck_scan`` in SHIFT and holds its output high otherwise.

Placement and routing
---------------------

The ECO stage reads the release 1.1 final database and works in one
OpenROAD session:

- Remove the AO222 and create the four cells, connected as above.
- Remove the fill cells within a few sites of the AO222's location, place the
  new cells there and legalize them with every other cell locked. No other
  cell moves.
- Destroy the wires of the nets whose pins changed: ``ck_txf``, ``ck_txh``,
  ``ck_scan``, ``scan_mode``, ``full_enable``, ``half_enable``, ``clk_tx`` and
  the three new nets.
- Route those nets with an incremental global route and a detailed route. If
  the detailed route stops with DRT-1231 on a net that was not touched, that
  net's wires are destroyed too and the route is run again.
- Fill the remaining gap, connect the supplies and write the database.

Extraction per corner, the final database, the netlists and the GDS then
follow as in the release flow. The number of nets rerouted and the stage's
wall time are recorded, against 56.4 min for the release flow's ECO route.

Clock budgets
-------------

The NAND2 and NAND3 together add about 2 ps less delay than the AO222 in the
study (insertion 267.9 to 325.1 ps at SS, against 269.9 to 327.1 ps). The tree
below the mux is not changed, so skew stays within 0.1 ps of release 1.1 and
insertion within the 350 ps limit. If the tables show that a change of a cell
on the ports-to-mux path would reduce the distortion, it is made in the same
stage, provided insertion and skew stay within their limits.

Sign-off
--------

The ECO has its own sign-off configuration with the same locked limits. Its
``[frozen]`` table starts at the release 1.1 final database and keeps ports,
pins, pin order, outline, placement and the clock tree. Under ``except`` it
lists the removed AO222, the four new cells and the fill cells taken out at
the site, each with its reason. ``files.synth`` is a synthesis of the patched
RTL, so that equivalence covers the change. A goal bounds ``nets_rerouted`` by
the ten nets above plus an allowance for neighbours that the router moves.
