signoff-06: release 2.1 signed off in the working build
=========================================================

``signoff run signoff/ptr_tile.toml --record`` and then
``signoff run signoff/ptr_top.toml --record`` ran in the working build on the
layouts of commit 473e9d5 (flow and constraints of 2.1 with the spare cells;
later commits change only documents, records and checks of the count and flat
timing). Both wrote their figures into runs/signoff.csv, so the record check
was not judged in these runs. The own checks and the hand-off check ran on the
same layouts.

Tile
----

The tile's run took 28 min:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 217 s
   PASS  slack        30 of 30 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  power        4 of 4 items passed, 1616 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The top's run took 67 min, with the CI dry run beside it for its first 19:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 154 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  mutants      2 of 2 items passed, 1514 s
   PASS  lvs          7 of 7 items passed, 1584 s
   SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=148.95 setup_slack_ns=0.050591 hold_slack_ns=0.007774 ...

IR drop is 1.02% on VDD and 1.58% on VSS. Coverage is 100% of lines and 99.4%
of branches; the mutants caught 30 of 30 and 18 of 20, with survivors 97 and
106 of tb/README.rst.

Own checks and hand-off
-----------------------

.. code-block:: text

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        213.5       0.0      9.4       0.0  met
   func   SS         27.4       0.0     21.2       0.0  met
   shift  FF       1571.8       0.0      9.4       0.0  met
   shift  SS       1237.5       0.0     21.2       0.0  met
   PASS  flat timing
   FF  clk skew   49.4 ps (limit 100): ... met
   SS  clk skew   81.6 ps (limit 100): ... met
   SCAN PASS: 5 chains, 6381 flops
   SCAN PASS: 4 chains, 5087 flops, 80 tile chains connected
   GATES PASS: 32 gates on scan_en, 5850 registers behind, all scan flops in the chains with SE on scan_en
   SPARES PASS: 28 clusters of 13 cells and spare_tile_gate, 366 cells, all fixed, inputs tied, outputs open, 28 flops chained behind the closed gate
   XCHECK PASS
   PASS  FF  isp_bus_in*            input  hold      190.1 ps at isp_bus_in[102]    budget      0 ps  slack    +37.8 ps
   PASS  hand-off in build/handoff

The first flat session read the tiles' spare flops as unclocked, because the
top's constraints cannot reach the case analysis that the tile's constraints
put on the spare gate's enable, and the skew came out infinite. The flat
session now sets that case analysis in every tile copy (commit b37a790 and
later), and the figures above are from the second session.

Figures against 2.0
-------------------

=====================================  ============  ============
figure                                 2.0           2.1
=====================================  ============  ============
tile power on the workload, TT         6.60 mW       6.30 mW
tile setup at SS, sign-off             +28.3 ps      +35.8 ps
tile hold at FF, sign-off              +7.8 ps       +8.1 ps
tile placed cells (spares)             35,832        33,675 (366)
tile hold buffers                      3,547         1,025
tile clock latency at SS               181.5 ps      174.2 ps
tile IR drop                           0.32%         0.33%
block power on the workload, TT        153.67 mW     148.95 mW
top setup at SS, sign-off              +19.4 ps      +50.6 ps
top hold at FF, sign-off               +25.3 ps      +7.8 ps
top IR drop, VDD and VSS               0.95%, 1.58%  1.02%, 1.58%
top placed cells (spares)              48,733        40,127 (483)
top hold buffers                       15,923        6,855
flat setup at SS, hold at FF           +18.8, +7.8   +27.4, +9.4
skew across tiles and top, SS / FF     77.2 / 48.2   81.6 / 49.4
bus entry hold at FF, hand-off check   +17.4 ps      +37.8 ps
top global route overflow              8 tracks      1 track
=====================================  ============  ============

The tile's power fell by 0.30 mW and the block's by 4.72 mW with the hold
buffers, so the run-to-run tolerance of T5 was not needed at either level.
The top's sign-off hold fell from +25.3 to +7.8 ps because its hold margin
went from 35 to 10 ps (top-hold-01).

Tile release bars
-----------------

``signoff run signoff/ptr_tile.toml --release`` then ran on the same tile
layout, with the record judged, in 31 min:

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The survivors are those of tb/README.rst (a bus bit inverted in every tile, an
evaluator gate's enable stuck at 1, the bank release condition).

CI
--

``bash .ci/run`` in a fresh clone of commit 834f349, with an empty HOME and
CI=true, ended with exit status 0 after 18 min 46 s, while the top's sign-off
ran beside it. Later commits change records, documents and runs/signoff.csv
only, which CI does not read. The placed tile's clock gate and spare-cell
checks and its equivalence proof passed in it.

Not run
-------

The clean-clone ``make signoff`` of 2.1 and ``signoff run --release`` at the
top were not run, so 2.1 is not yet signed off, and 2.0 stays the signed-off
release.
