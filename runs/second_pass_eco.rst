Second pass, ECO rounds
=======================

The ECO rounds run on the routed database of the second pass (RTL of
commit f34d972, stages to the detailed route of flow 7de7f55), to repair the
one sign-off miss of that pass: SHIFT hold at ``scan_in[11]`` to
``u_flit_packer.data_word[373]$_DFF_P_/SI``, -9.3 ps at FF, -5.5 ps at TT
and -4.0 ps at SS (runs/second_pass_signoff.txt).

Why the flow had not seen the miss
----------------------------------

The SHIFT hold stage before the detailed route had left this path at
+12.0 ps on global-route estimates. The first ECO round, with the scripts
of that pass, read SHIFT hold at FF as +5.1 ps on extracted wires. Three
differences from the sign-off command's session were found, one at a time,
on the same database (5_2_detail_route.odb):

.. list-table:: SHIFT hold at FF on the routed database, worst endpoint
   :header-rows: 1

   * - Session
     - Worst hold
   * - first ECO round: both corners' libraries, the SDC read before the
       extraction, port buffer names with brackets (1,177 nets without
       parasitics, STA-1650)
     - +5.1 ps
   * - one corner, names rewritten as in the final stage, the SDC read
       after the extraction
     - -1.0 ps
   * - as above, with the clock gates' conditional arcs dropped from the
       sequential libraries
     - -9.3 ps, ``scan_in[11]`` to ``data_word[373]/SI``, as sign-off

- The port budgets of the SHIFT constraints take a reference register from
  the clock arrivals (the register nearest the mean). Read before the
  extraction, the constraints chose it from arrivals without wires.
- The port buffers' bracketed names kept 1,177 nets from reading their
  parasitics; the final stage already rewrote them for sign-off.
- The CLK to GCLK arcs of the ICG cells carry the condition
  ``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 in SHIFT, OpenSTA passes no
  rising edge through them, so every register behind a clock gate was
  untimed in the flow's SHIFT sessions, and the port budgets' mean arrival
  left those registers out. A session with the stock libraries found no
  hold path at all to ``data_word[373]/SI``; the sign-off command reads the
  libraries with that condition dropped.

The ECO round now reads one corner in each session, rewrites the names,
reads the constraints after the extraction, and reads a run-time copy of the
sequential libraries without the condition (40 arcs in each). Its SHIFT
hold at FF then equals sign-off's, -9.3 ps on the same endpoint.

The same blind spot stands in the SHIFT hold stage before the detailed
route (5_1_shift_hold), which reads the stock libraries: it repaired no
path into a gated register. It is not changed on this database, since a
change reruns the detailed route; the ECO round covers it.

Rounds
------

``make eco``: one round for each mode and corner, each in a session of its
own, in the order SHIFT at FF, FULL at FF, HALF at FF, FULL at SS, HALF at
SS. A hold round (fast corner, 5_3_eco.tcl) repairs with a margin of 10 ps
and then routes the whole design again. A setup round (slow corner,
5_3_eco_setup.tcl, now 5_3_eco_swap.tcl) first swaps the cells of the failing paths to a faster
threshold flavour of the same cell, which has the same outline and pin
shapes, so that no wire changes; only if that fails does it hand over to
the general round. A round with nothing to repair passes the database on
unchanged. All on 12 threads, scripts of commit cdedbfd.

.. list-table:: ECO rounds (excerpts in runs/second_pass_eco1_rounds.txt), worst slack on extracted wires
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
   * - SHIFT hold at FF
     - -9.3 ps (``scan_in[11]`` to ``data_word[373]/SI``), 38 endpoints
       under the margin
     - ``repair_timing -hold`` (RSZ-0064), then 2 HB4xp67 cells by hand;
       118 cells changed with the legaliser's moves, 227 nets lost their
       wires; the detailed route routed the whole design again, 0
       violations, 77 min (67 min in the start before, which stopped on its
       constraint check; scratch sessions shared the cores this time)
     - +7.9 ps
   * - FULL hold at FF
     - +7.3 ps
     - none
     - +7.3 ps
   * - HALF hold at FF
     - +7.3 ps
     - none
     - +7.3 ps
   * - FULL setup at SS
     - -1.5 ps (the route of the SHIFT round moved it from +6.6 ps)
     - four threshold swaps, no route: ``_81919_`` XNOR2x2 R to L,
       ``_81918_`` XOR2x2 R to L, ``_79761_`` XNOR2x2 R to L,
       ``u_flit_packer.inserting`` SDFHx1 L to SL
     - +14.1 ps
   * - HALF setup at SS
     - +14.1 ps
     - none
     - +14.1 ps

Runs of the SHIFT round that did not finish, all on the same database:

- Scripts of the second pass, extended to one corner a session: read +5.1
  ps and passed the database on; stopped in the FULL round once the
  difference to sign-off was seen.
- Names rewritten and the constraints read after the extraction: read
  -1.0 ps and inserted 21 delay cells; stopped in its route when a session
  with the sign-off command's libraries read -9.3 ps.
- With the libraries fixed: repaired and routed (67 min, 0 violations),
  then stopped on its own constraint check. In SHIFT the 1,548 CK_FAB
  registers take CK_FAB beside CK_SCAN through the fabric clock's root mux,
  and the check for registers with several clocks fails there; the sign-off
  command's own constraint check accepts it. No database had been written.
  The round now checks the constraints before any change, leaves that one
  check out in SHIFT, and writes the routed database before its last
  checks. The next run repeated this one exactly up to that point, with the
  same 118 changed cells.
- A first FULL setup round, with the general script, resized and moved 7
  cells and began a full route; it was stopped for the threshold swaps
  above, which keep every wire.

Sign-off of the first ECO run
-----------------------------

``make gds`` then ``signoff run signoff/link_tx.toml -j 12 --record`` on
the final database of these rounds (scripts of commit cdedbfd), 29 minutes
(runs/second_pass_eco1_signoff.txt). It reads ``SIGNOFF FAIL``: 24 passed;
routing, drc, lvs and electrical failed.

- slack passed in every mode and corner: setup +14.1 ps at SS, hold
  +7.3 ps at FF. The SHIFT miss of the second pass is closed on this
  database.
- routing, drc and lvs failed on wires that the database had lost. Every
  ECO round had written its database in a session that had run
  ``extract_parasitics``, and the command's own note reads "no wire has a
  patch: extract_parasitics drops them". The DEF of the SHIFT round's
  output has 2,454 ``RECT`` patches against 88,159 in the database that the
  same round saved right after its route. Hence 15,291 M2 minimum-area and
  3,356 M3 corner-spacing markers in the router's rules, 19,219
  V1.M2.EN.2 markers in the deck on 85 windows, and 8 M2 wires of the
  database missing from the GDS (lvs, gds/wires).
- electrical failed on the slew limit: 10 pins at SS and 33 at FF, up to
  331 ps against 320 ps, on two nets of high fanout: ``net4524``
  (``place4525``, BUFx8, 72 loads) and ``net4312`` (``place4313``, BUFx10,
  74 loads, part of the CK_FAB reset tree). The SHIFT round's route, which
  routed every net again, moved them over the limit; the second pass had
  passed electrical. ``place4313``'s own output slew is 14 ps at FF: the
  wire makes the slew (the removal path to ``u_cfg_regs.cfg_rsp_valid``
  reads 243 ps at the pin, after 73 ps of wire delay). Swapping the two
  drivers to SLVT mended SS but left 29 pins at FF.

Changes, commit 702a205 and the two after it:

- A round never writes a database from a session that has extracted: with
  nothing to repair it copies its input file; after a repair it writes the
  routed database before the extraction that reports its slack; threshold
  swaps are made again in a fresh session on the input database.
- The general round runs ``repair_design`` with a 10% slew and capacitance
  margin before its route, and counts a slew miss as work to do.
- A swap round that leaves a slew or setup miss hands the swapped database
  to the general round, which buffers and routes.
- ECO rounds run on 14 threads (``ECO_CORES``).

These change every round's inputs, so the rounds run again from the SHIFT
round.

Second ECO run
--------------

Scripts of commit 833e2d2, 14 threads, from the detailed route's database.
Earlier starts of this run were stopped within minutes. In two of them
``repair_design``, placed after the hold repair, stopped on RSZ-0074
("found route to 1 pins, expected 2" on net ``_36178_``): once with the
changed nets' global routes brought up to date, once with fresh global
routes of the whole design. One more start was stopped to change a
comment.
Placed ahead of the hold repair, ``repair_design`` ran, found 2 slew
violations within its 10% margin, and changed nothing: it had no estimated parasitics (EST-0027) and
inserted no buffer. The hold repair then did exactly what the first run's
did (38 endpoints, 2 cells by hand, 118 changed cells, 227 nets), and the
detailed route started at 01:33.

Slew on the routed database, measured after the run started (scratch
sessions at FF, not part of the flow):

- The SHIFT round's routed database of the first run, extracted before
  anything else was written, reads the same 33 pins over the limit as the
  sign-off run on the final database (331.13 ps worst at ``_54485_/A1``). The slew misses are
  the route's, not a product of the lost patches.
- ``net4312`` has its driver at x = 72 um and 74 loads from x = 28 to 65 um,
  with 20.2 fF of wire; its driver's output slew is 14 ps, and the loads see
  up to 331 ps.
- With placement parasitics (``estimate_parasitics -placement``) these
  nets read under the limit, so ``repair_design`` on that estimate would
  not touch them; with the global routes stored in the database,
  ``estimate_parasitics -global_routing`` warns of missing routes to pins
  (EST-0026, over 1,000 pins) and ``repair_design`` stops on RSZ-0074.

A repair for these nets has to split their loads by hand (``insert_buffer
-load_pins`` by position) or keep high-fanout nets off the thin layers; it
is not written yet.

When this record was written, the second run's detailed route had ended
its first iteration with 14,564 violations, the same count as the first
run's, and had not finished. It has no result.

Third ECO run
-------------

Scripts of commit 5667643, 14 threads, ``make eco`` from the detailed
route's database (excerpts in runs/second_pass_eco3_rounds.txt).

Change: the general round no longer calls ``repair_design`` before its
route. It splits the loads of every net whose worst load slew, on the
extracted wires of the routed database, is within 75% of the 320 ps limit
(240 ps), with at least 8 loads (flow/split_loads.tcl). The loads are
bisected by position along the longer side until each group has at most
24 pins. Each group goes behind a BUFx4 placed at its centre, and the
detailed placement then legalises the buffer. A general round that
changes no cell now stops with an error before its route.

A scratch session on the detailed route's database at FF in SHIFT, before
the run, read the two nets that had failed at 309.6 ps (``net4524``) and
299.4 ps (``net4312``), under the limit before the SHIFT round's route,
and 34 nets over 200 ps.

.. list-table:: ECO rounds of the third run, worst slack on extracted wires
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
   * - SHIFT hold at FF
     - -9.3 ps, 38 endpoints under the 10 ps margin
     - 11 nets split (37 to 105 loads, worst load slew 240.4 to 314.0 ps)
       behind 48 buffers; ``repair_timing -hold`` inserted 35 delay cells,
       none by hand; 247 cells changed, 474 nets lost their wires; the
       detailed route routed the whole design again: 14,384 violations
       after the first iteration, 0 after the fourth optimization
       iteration, 58.6 min
     - +8.7 ps, no pin over the slew or capacitance limit
   * - FULL hold at FF
     - +8.4 ps
     - none
     - +8.4 ps
   * - HALF hold at FF
     - +8.4 ps
     - none
     - +8.4 ps
   * - FULL setup and slew at SS
     - +0.3 ps, 0 pins over the slew limit
     - none
     - +0.3 ps
   * - HALF setup and slew at SS
     - +9.0 ps, 0 pins over the slew limit
     - none
     - +9.0 ps
   * - slew at FF (FULL)
     - 0 pins over the limit
     - none
     - 0 pins over

Each round with nothing to repair passed its input file on unchanged, so
the final database is the SHIFT round's routed database, written before
any extraction.

Sign-off of the third ECO run
-----------------------------

``make gds`` (11 min, with the final stage), then ``signoff run
signoff/link_tx.toml -j 12 --record``, twice:

- With the four pending rows of the first ECO run still listed: ``SIGNOFF
  FAIL``, 24 passed. routing, drc, lvs and electrical each failed on one
  item only, "nothing fails under the pending row ...: remove the row".
  Every other item of those checks passed.
- With the pending rows removed (runs/second_pass_eco3_signoff.txt),
  24.6 min: ``SIGNOFF PASS link_tx: 28 passed``; not applicable: frozen,
  antenna, rebuilt, levels, faults, record.

A first start of the second run was stopped within its first minute. A
``make clocks-final`` with a thread count given on the command line had
started synthesis again, because the thread count is part of each stage's
stamp. That synthesis removed the synthesized netlist that the sign-off
run reads, and the ``yosys`` of the sign-off run was stopped with it. The
netlist was made again with the default thread count. Its content is the
same as before: the floorplan stage's stamp, a hash over that netlist,
did not change. No stage after synthesis ran again.

Figures of the passing run (runs/signoff.csv):

- setup +0.3 ps at SS in FULL (``u_flit_packer.inserting`` to
  ``u_crc64.lane_sum[152]/D``; 7 endpoints under +6 ps, all from that
  register), +9.0 ps in HALF, +10.9 ps in SHIFT. The constraints carry
  28 ps of setup uncertainty on CK_TXF and a 5% late derate.
  The SHIFT figure is the data check of the tx clock mux's enable.
- hold +8.4 ps at FF (FULL and HALF), +8.75 ps in SHIFT.
- worst slew 287.8 ps at SS (``_44763_/Y``) and 272.0 ps at FF
  (``_59559_/A``), against 320 ps; clock-pin slew 49.7 ps at TT.
- 54,002 placed cells (``scripts/slvt_share.py``: 15.5% SLVT), 8,106.5
  um2 of cell area, 486,237 um of wire, 170.33 mW at TT, static IR drop
  2.09% VDD and 2.12% VSS (14.9 mV).

What the third run left, both taken up by the fourth:

- FULL setup at SS had 0.3 ps. The setup rounds swapped cells only on
  failing paths and so aimed at zero, not at a margin.
- No round timed hold after the setup rounds' swaps. A swap only speeds a
  cell, so it can take hold away; the third run made no swap.

Fourth ECO run
--------------

Scripts of commit 5164f81, 14 threads, ``make eco`` (excerpts in
runs/second_pass_eco4_rounds.txt). Changes:

- A setup round swaps the cells of every path under +5 ps, not only of the
  failing ones. A database that meets setup short of +5 ps is still taken.
- The slew round at FF runs in each mode (FULL, then HALF, then SHIFT), the
  last rounds of the flow. It also times hold, and hands a hold miss to the
  general round, which repairs hold and routes.

The SHIFT round's inputs had not changed, so its routed database from the
third run stood. The FULL and HALF hold rounds ran again and passed their
databases on unchanged: a copied database kept its input's date, older
than the round's stamp. The recipe now dates the copy anew (same commit;
that line was added after this run had started, and did not act in it).

.. list-table:: ECO rounds of the fourth run, worst slack on extracted wires
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
   * - FULL and HALF hold at FF
     - +8.4 ps
     - none
     - +8.4 ps
   * - FULL setup at SS
     - +0.3 ps
     - 15 threshold swaps in one pass, no route: XOR2x2 and XNOR2x2 cells
       R to L (10) and L to SL (2), two BUFx2 L to SL,
       ``u_flit_packer.inserting`` SDFHx1 L to SL
     - +9.0 ps
   * - HALF setup at SS
     - +9.0 ps
     - none
     - +9.0 ps
   * - slew and hold at FF, FULL, HALF, SHIFT
     - 0 pins over the slew limit; hold +8.4, +8.4, +8.7 ps
     - none
     - the same

Sign-off of the fourth ECO run
------------------------------

``make gds`` (13 min), then ``signoff run signoff/link_tx.toml -j 12
--record``, 23 min. ``make gds`` first ran the six rounds that had passed
their databases on once more, each with the same figures and nothing to
repair, and dated their copies; the FULL setup round, which had written
its own database, did not run again. The sign-off run
(runs/second_pass_eco4_signoff.txt) reads ``SIGNOFF PASS link_tx: 28
passed``; not applicable: frozen, antenna, rebuilt, levels, faults,
record.

- setup at SS +9.0 ps in FULL and HALF (``fab_in_vc[3]`` to
  ``u_fab_ingress.taken_ptr[19]/D``), +10.9 ps in SHIFT (the tx clock
  mux's enable data check).
- hold at FF +8.4 ps in FULL and HALF, +8.75 ps in SHIFT, as in the third
  run: the swaps moved no hold figure.
- slew, clock-pin slew, IR drop, power, cell area and wire length as in the
  third run (slew 287.8 ps at SS and 272.0 ps at FF, clock pins 49.7 ps,
  IR 2.09% VDD and 2.12% VSS, 170.33 mW, 8,106.5 um2, 486,237 um). The
  swaps change no wire.
- own scripts on the final database: SLVT share 15.6% of 54,002 cells
  (15.5% before the swaps); scan shift passed (18 chains, 384 to 434
  flip-flops, 7,609 in all); the clock table (runs/second_pass_eco4_clocks.txt)
  has the third run's clock figures, and its own FULL setup figure at SS
  moved from +0.3 to +7.2 ps.
