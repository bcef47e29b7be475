signoff-04: full rebuild of release 1.0 and of the ECO, signed off
==================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit d180a68, with an
empty build folder and the locked limits beside the clone. It built both
levels of release 1.0 from RTL to GDS with their views, signed them off
against the committed record, ran the own checks and the 1.0 hand-off check,
and then made release 1.1: the patched copy of the sources, the patched
synthesis, the ECO stage on the tile database that the same run had just
built, the tile's final stage and views, the top's DEF, GDS and views around
the ECO tile, both ECO sign-offs, the loop report, the own checks on the ECO
layouts and the 1.1 hand-off check. It ended with exit status 0 after 1 h 24
min 44 s, at most 12.2 GB in one process.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   48 registers change, 9 cells added, 90 pins connected
   [INFO FLW-0905] ECO: 9 cells added, 36 nets routed again, 33133 fillers and decaps removed, 33134 placed again
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 86 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       27 of 27 items passed, 127 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 came out with the figures of signoff-03 to the last digit, and the
ECO with those of record-02 (runs/eco1-tile-01.rst), so the record check
passed at all four configurations.

==============================  ===============  ===============
figure                          1.0              1.1
==============================  ===============  ===============
tile setup, SS                  +45.3 ps         +40.7 ps
tile hold, FF                   +9.0 ps          +9.0 ps
tile cells placed               32,218           32,227
tile wire length                197,448 um       197,768 um
tile power, TT                  12.48 mW         12.48 mW
tile IR drop, VDD and VSS       0.31%, 0.35%     0.31%, 0.35%
top setup, SS                   +37.1 ps         +37.1 ps
top hold, FF                    +17.9 ps         +17.9 ps
top power, TT                   251.03 mW        251.06 mW
top IR drop, VDD and VSS        0.94%, 1.59%     0.94%, 1.59%
flat setup SS, hold FF          +36.2, +9.0 ps   +36.2, +9.0 ps
clk skew, SS and FF             41.8, 41.7 ps    41.6, 41.7 ps
mutants, top                    27/30, 18/20     27/30, 18/20
mutants, tile                   29/30, 19/20     29/30, 19/20
ECO counts, tile                                 9 added, 0 removed, 0 moved, 0 resized, 39 nets
ECO counts, top                                  0 in every count, 27 frozen items with 0 changes
==============================  ===============  ===============

The tile lost 4.6 ps of setup to the extra load on the weight registers
(runs/eco1-tile-01.rst). The flat worst path lies in the top, so flat setup
did not move. The pixel-state loop's slack in the flow's report (no OCV) was
+65.4 ps before and +65.5 ps after.

Own checks on the ECO layouts
-----------------------------

::

   SCAN PASS: 5 chains, 6353 flops
   SCAN PASS: 4 chains, 5050 flops, 80 tile chains connected
   XCHECK PASS
   PASS  SLVT share of cells        1790 of 32227 cells: 5.6% (limit 32%)
   PASS  SLVT share of top cells    1164 of 41206 cells: 2.8% (limit 32%)
   PASS  SLVT share of all cells    29804 of 556838 cells in the top and 16 tiles of 32227: 5.4% (limit 32%)
   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        224.1       0.0      9.0       0.0  met
   func   SS         36.2       0.0     29.7       0.0  met
   shift  FF       1546.3       0.0      9.0       0.0  met
   shift  SS       1184.7       0.0     29.7       0.0  met
   PASS  flat timing
   SS  clk skew   41.6 ps (limit 100): top 4893 registers late 462.1 to 499.7 ps, tile 98272 registers late 458.1 to 488.3 ps; met
   PASS  clk skew
   PASS  SS  port budgets: 16 checks on 1,497 ports
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff-eco1

Flat timing and skew read the netlists and parasitics of the ECO sign-off
runs, through links under the level names that the checks expect. The four-
state check ran on the patched RTL. For 1.0 the SLVT share of the top was
2.8% and of all 556,694 placed cells 5.4%.

Not checked in this run: the fault targets of the own checks (own-checks-01,
scan-shift-top-01, handoff-01, and ``fault-vt-top`` and ``fault-eco1-patch``
in the working build). The memories are black boxes with typical-only views,
so every figure that touches them is an estimate.
