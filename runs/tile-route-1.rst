tile-route-1: first routed tile
===============================

The first run of the tile from its placed database (tile-place-1) through the
clock tree, global and detailed routing to the final database, GDS and views.
Every stage ran from the Makefile (``cts-tile``, ``grt-tile``, ``route-tile``,
``final-tile``, ``views-tile``) on the working tree over commit a9326c4, with
the flow files of this run not yet committed (``a9326c4+`` in runs.csv). All
slacks are our own reports (``build/ptr_tile/STAGE/timing.rpt``) with the
functional constraints, and the final ones rest on the flow's extraction.

Settings
--------

We kept the clock tree stage as the trial had it (timing repair after the tree,
from the constraints read again with ``clock_tree_built`` set) and added three
things before the run:

- Clock wires are estimated as M5 (``set_rc.tcl``), since the tree routes on M4
  to M6 and the platform's 51 ohm/um clock wire is for M1 and M2.
- Hold is repaired to 10 ps (``HOLD_SLACK_MARGIN``). The flat timing at the top
  reads a block's inner hold a few ps worse than the block alone does.
- Global and detailed routing and the fill stages take 8 threads, the other
  stages 4, so that reruns repeat.

Results
-------

======================  ========  ==========  ============  ==========  =========  ========
stage                   setup SS  hold SS     hold FF       cell area   SLVT       runtime
======================  ========  ==========  ============  ==========  =========  ========
placement (ideal)       +16.1     +9.4        -0.9          4,919.8     11.2%      0:28
clock tree              +35.6     +17.1       +9.8          5,097.9     7.9%       0:24
global route            +22.4     +19.2       +10.0         5,132.3     7.8%       0:12
final, extracted        +40.5     +17.7       +9.0          5,132.3     7.8%       0:18
======================  ========  ==========  ============  ==========  =========  ========

Slacks are in ps, area in um2 without taps and fillers, runtime in minutes and
seconds of the flow stage alone. TNS was 0 at every stage and corner. Detailed
routing took 9 s at 8 threads and 0.96 GB, and no stage went over 1 GB.

The tree has 6,142 sinks on ``clk`` and 211 on ``ring_clk``:

::

   [INFO CTS-0901]  Latency 185.9 - 195.9 ps, skew 10.0 ps, largest slew at a register 33.4 ps, wire 9160 um
   [INFO CTS-0901]  Latency 64.6 - 65.5 ps, skew 0.9 ps, largest slew at a register 27.6 ps, wire 205 um
   [INFO RSZ-0051] Resized 5170 instances: 1509 up, 0 up match, 498 down, 3163 VT
   [INFO RSZ-0032] Inserted 1350 hold buffers.

The Vt swaps of the repair after the tree went from SLVT to LVT on paths with
slack, so the SLVT share fell from 11.2% to 7.9% instead of rising. The trial
before this run (1,203 hold buffers, 5,217 swaps) had shown the count alone.
With the gated branches counted, registers see 164 to 206 ps of latency at SS,
42 ps of skew.

The global route ended without overflow after four extra rounds (242, 30, 12, 4
and 1 tracks of overflow) at 46% usage. Its tightest place is the bus corridor
beside the feedthrough fence:

::

   [INFO GRT-9011] Tightest area (79.8, 62.7) (82.1, 65.0) um: 103% of what detailed routing can fill; 0.5% of the die is above 100%.

Detailed routing went from 3,615 violations in its first pass to 0 in the
fifth. The repair at global route added 391 hold buffers (1,741 in all).

Worst paths
-----------

Setup at SS binds in the resolve unit at the global route
(``u_resolve.stage0_sum[0][0]`` at +22.4 ps, the snapshot read into the
divider) and on the strap-fed coverage stage (``u_cover.stage1_q[23]`` at
+27.8 ps in the clock group). Once extracted, the worst path is the divider's
first step (``u_resolve.stage1_remainder[0][18]`` at +40.5 ps), with the bus
exit ``isp_bus_out[106]`` next at +44.4 ps.

Hold at FF binds on scan shift paths, where a flop's QN goes straight into the
next flop's SI between two leaves of the tree 17 to 19 ps apart, for example
``u_cover.stage1_slope_y[7]`` to ``u_queue.entry_data[3][129]`` at +9.7 ps.

Trial of the tree's buffers
---------------------------

We also built the tree once with ``CTS_BUF_LIST = BUFx12f_ASAP7_75t_L``
(tile-cts-bufx12, before the hold margin was set) and judged it at the tree:

==================  =====================  =====================
figure              stock buffer choice    BUFx12f only
==================  =====================  =====================
clk latency         185.9 to 195.9 ps      186.0 to 193.8 ps
register skew       42 ps                  39 ps
setup SS            +35.6 ps               +25.2 ps
hold FF             +2.6 ps                +2.0 ps
SLVT share          8.0%                   3.9%
==================  =====================  =====================

The stock choice already drives the trunk with BUFx12f and BUFx16f and the
leaves with BUFx6f. A tree of BUFx12f alone was no faster and spends more clock
power at every leaf, so we kept the stock choice.

Views and GDS
-------------

The views were written twice, first from the clock tree stage
(``TILE_VIEWS_SOURCE=4_cts``) for the top and then from the final database with
its SPEF. Both carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` (172 to 200 ps at SS in the final view) and on ``ring_clk``. The LEF has
every signal pin on its own layer, VDD and VSS on the 17 M6 straps each, and
M1 to M6 obstructed over the whole outline. The GDS merge keeps each pin shape on
its drawing datatype as well as on the pin datatype (every pin fully covered), so
no copy to another datatype is needed.

What was not run
----------------

The flat timing with the top, the function checks (no bench for the tile yet)
and power and IR drop were not run in this record. The sign-off run on this
database is in tile-signoff-1.rst.
