eco1-tile-01: the zero-weight change as an ECO on the released tile
===================================================================

Release 1.1 masks each evaluator's stage-3 select register with ``w != 0``
where it is loaded (the RTL patch of ECO 1). We made the change on release
1.0's routed tile database, kept the top's netlist and layout, and signed off
both levels again with their own configurations (``signoff/ptr_tile_eco1.toml``
and ``signoff/ptr_top_eco1.toml``).

How the patch was found
-----------------------

The patched RTL went through the release's synthesis unchanged (28,943 cells
against 1.0's 28,731, since the tool restructures some logic elsewhere).
``flow/eco/find_patch.py`` then compared every register's next-state function
in the routed 1.0 netlist with that in the patched netlist, by simulating both
with the same random words on every register output and port, and with words
of 6% and 94% density so that a zero test of a byte is exercised. It found
exactly the 48 select registers ``g_evaluator[e].u_evaluator.out_select[n]``.

For each of them the driver in the layout is a NOR2 whose function the patched
netlist keeps, with ``stage2_select`` on pin A. Only its pin B changes, from
the buffered core reset to ``AO21(AND4(weight bits 7..4 low), AND4(weight bits
3..0 low), reset)``. The finder builds that cone from the patched netlist and
reuses every net that the layout already holds with the same function, the
nearest copy where there are several (the weight registers' outputs and their
buffered copies, and the reset buffer ``net548`` that the NOR2s used before).
It then checks the edited layout against the patched netlist register by
register once more. The result:

=====================================  ============================================
item                                   ECO 1
=====================================  ============================================
registers whose next state changes    48 (``out_select`` of the three evaluators)
cells added                           9: ``AND4x1_ASAP7_75t_L`` x 6, ``AO21x1_ASAP7_75t_L`` x 3
cells removed, moved, resized         0
pins connected                        90 (42 pins of the new cells, 48 NOR2 pins B)
nets routed again                     36 in the ECO stage, 39 counted by sign-off
wire length                           197,448 um before, 197,768 um after
=====================================  ============================================

The finder stops when no register changes, and ``make fault-eco1-patch``
shows it doing so when it is given the released synthesis as the patched one.

The ECO stage
-------------

``flow/eco/eco_route.tcl`` runs in the router through the flow's own ``run``
target, so it loads the released ``6_final.odb`` with the flow's settings. It
removes fillers and decaps, starts an incremental global route, creates the
cells and nets, places each new cell at the centre of the pins it connects to,
and legalizes with every other cell locked. It then destroys the wires of the
touched nets, ends the incremental global route, runs the detailed router and
the antenna check, fills, and writes ``5_route.odb``. The release's final
stage then writes the DEF, netlist, SPEF and GDS, and its views stage the LEF
and Liberty at SS, TT and FF.

::

   Placement Analysis
   total displacement          3.3 u
   max displacement            1.3 u
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO FLW-0905] ECO: 9 cells added, 36 nets routed again, 33133 fillers and decaps removed, 33134 placed again

Synthesis, the patch finder, the ECO stage and the final stage took 33 s
together (``make eco1-tile THREADS=8``). The detailed route itself took under
a second.

The frozen check of the ECO configuration compares the final DEF with the
released one::

   PASS  frozen       6 of 6 items passed
        pass ports: 0 changes
        pass clock_tree: 0 changes
        pass placement: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
   figures: cells_added=9 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

Fillers are not counted, so no ``except`` entry is needed. The ECO tile's LEF
equals the released one byte for byte.

Targets of the ECO configurations
---------------------------------

- Tile: at most 9 cells added, the count of the patched synthesis's new cone
  (two AND4 and one AO21 for each of the three evaluators, the select
  registers' NOR2s kept). No cell removed, moved or resized. ``nets_rerouted``
  is recorded without a bound. Ports, clock tree, placement, pins, pin order
  and outline are kept.
- Top: everything is kept, so 0 for every count, and ports, netlist, clock
  tree, logic, placement, base layers, pins, pin order and outline are judged
  against the released DEF, with every layer from M1 to V9. The top's DEF is
  written again from its released database, because sign-off refuses a start
  that is the final file itself. That check passes with 0 changes in all 27
  items.

Timing before and after
-----------------------

Sign-off figures at SS (setup) and FF (hold), with 5% OCV and the
uncertainties of the limits:

=====================  ============  ============
tile                   1.0           1.1
=====================  ============  ============
setup                  +45.3 ps      +40.7 ps
hold                   +9.0 ps       +9.0 ps
power on the workload  12.48 mW      12.49 mW
=====================  ============  ============

The flow's own report (``flow/eco/report_loop.tcl``, no OCV) separates the
pixel-state loop, the paths that end at the register file's entries, from the
rest::

   1.0:  summary setup 41.0 hold 8.1
         loop setup 65.4   loop hold 10.8   select setup 595.4   select hold 11.1
   1.1:  summary setup 36.5 hold 8.1
         loop setup 65.5   loop hold 10.8   select setup 466.6   select hold 11.1

The loop keeps its slack, because no gate entered it. The new gates sit in
front of the select registers with 466.6 ps to spare. The 4.5 ps that the tile
lost lie elsewhere: each AND4 adds a load to a weight register, and the worst
path now runs from ``g_evaluator[2].u_evaluator.stage2_weight[3]`` through the
colour multiplier to ``out_green[10]`` (fanout 4 at the register, was 3). It
is met, so no repair was run.

What was not checked here
-------------------------

- The finder's function comparison is by simulation. The sign-off's
  equivalence check then proved the ECO netlist equal to the patched
  synthesis (5 of 5 items) and to the patched RTL (6 of 6, 288 of 19,250
  points on random cycles).
- The whole sign-off of both ECO configurations, with its figures, is in the
  run record of the clean rebuild.

Recording the figures (record-02)
---------------------------------

``make record-eco1 THREADS=8`` wrote the first ECO rows of runs/signoff.csv in
the working build. Its tile run failed DRC and LVS with ``there is no file
build/eco1/ptr_tile/6_final.gds``: a second make of the ECO, started with
``THREADS=4``, had found new input hashes (the thread count is part of each
stage's settings) and rebuilt the tile's final stage during the run. The
rebuilt files came out equal to the ones the run had read (all 33 input
hashes of its report matched afterwards). The top's run then read no passing
tile run and counted no tile power (51.3 mW for the block, and ``levels``
failed).

We ran the tile again alone (SIGNOFF PASS, 28 passed, the same 17 figures)
and renewed the top's power with ``--record --only power,ir,levels``, which
gave 251.06 mW and passed ``levels``. Since then every ECO target runs with
the same ``THREADS=8``.
