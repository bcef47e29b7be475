top-grt-02: scan order, drain registers and pixel memories
============================================================

top-grt-01 left the top's global route with 7 overflowed edges beside tile
(2,0) and found, among other causes, that the scan chains ran the full height
of the spine. These runs fixed that first and then followed the map. Every run
went from the floorplan to the global route with the tile views of the run
before it. Run S and the adopted run went on to GDS in ``build/ptr_top``; the
trials ran in copies of it (``TOP_BUILD=build/ptr_top-tN``, 5 threads). The
maps are drawn by ``flow/ptr_top/congestion_map.tcl``.

Scan order
----------

``flow/scan/stitch_chains.tcl`` cut each clock's flops into bands by x where
its comment says north to south (index 1 of ``{inst x y}``), so every chain
of both levels ran the full height of its block. Sorted on y, the tile placed
with 1,164 fewer cells, mostly hold buffers on scan paths, and more slack:

==========================  ================  ================
tile                        tile-rebuild-4    tile-rebuild-5
==========================  ================  ================
setup at placement, SS      +16.1 ps          +55.0 ps
setup at the final, SS      +40.5 ps          +41.0 ps
hold at the final, FF       +9.0 ps           +8.1 ps
cells                       33,382            32,218
cell area                   5,132.3 um2       5,053.5 um2
==========================  ================  ================

At the top (run S) the spine beside tile (2,0) emptied, but the global route
ended with 184 overflowed edges, most at the west end of the channel between
rows 2 and 3 and at its crossings with the column channels, on M2, M4 and M6:

.. code-block:: text

   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (171.0, 311.2) (173.3, 313.5) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 184 gcell edges exceed the adjusted capacity by 184 tracks; all have free tracks.

Across x = 84.9 um in that channel 392 nets ran, against 343 before. The 49 new
ones were nets of ``u_collect`` alone: 45 of its drain registers, those of
tiles (0,2), (1,2), (1,3) and (2,2), now stood in the channel at x up to 111 um,
and their outputs ran back west. The scan links had held them in the spine.

Fixes
-----

- Drain region. The 272 registers of ``u_collect`` that take a tile's drain
  output through buffers and at most one gate are placed in a region of their
  own, 12 x 40 um, west of the lower copy region. This took the overflow from
  184 edges to 5 (run t1).
- Copy enable gates. The gate in front of each copy register that loads only
  that register joins the copy's group. Left out, the 167 enable gates of the
  lower copy stood in a row along the region's north edge, where 4 of the 5
  edges of t1 were.
- Pixel ports between the pixel memories. The pixel ports, and with them the
  output unit, now sit between the two pixel memories, so the read data of each
  memory runs straight to it. With both memories below the ports, the lower
  memory's 256 read wires passed the upper one's pin edge, and the last edge of
  t1 was there.

Trials
------

Functional mode at global route. Overflow is in edges, first pass and end, as
the router reports it. The die is 481.92 x 421.44 um in every run.

=====  ===================================  ===========  ========  ========  ===========
run    change                               overflow     setup SS  hold FF   wire length
                                            (first/end)  (ps)      (ps)      (um)
=====  ===================================  ===========  ========  ========  ===========
base   floorplan of 2e0cc66, old scan       8 / 7        +71.9     +19.7     1,124,601
S      chains north to south                26 / 184     +44.3     +18.9     not kept
t1     S, drain region                      7 / 5        +49.5     +17.8     not kept
t2     t1, copy enable gates                15 / 11      +39.7     +13.9     not kept
t3     t2, placer's route target 0.9        30 / 28      +44.3     +19.9     not kept
t4     t2, pixel memories 8 um apart        13 / 7       +48.3     +18.4     988,758
t6     t1, pixel ports between memories     14 / 12      +41.6     +16.0     976,715
t7     t6, copy enable gates (adopted)      5 / 2        +18.2     +17.5     974,708
t8     t7, 8 um from ports to memories      6 / 6        +46.7     +18.9     986,587
t9     t7, pin bands at 30% density         16 / 16      +33.5     +18.5     973,219
t10    t7, drain region between memories    11 / 10      +50.6     +17.4     967,671
=====  ===================================  ===========  ========  ========  ===========

Wire length is the router's total (GRT-0018). The base row is the build of
commit 2e0cc66 at the start of these runs (top-grt-01 gives 7 edges for it
with the frozen views). The trials after t7 moved the last edges about and
added others, so t7 was kept.

Result
------

The adopted floorplan (t7, commit of this record) leaves 2 edges, each one
track over, both vertical:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (169.9, 108.3) (172.1, 110.6) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

- (37.6, 41.6) um in front of the lower pixel memory's pin edge, capacity 27,
  on nets of ``u_pixel_out`` (26 of the 31 nets there);
- (69.0, 102.6) um in the west halo of tile (3,0) at its north-west corner,
  capacity 27, on the taps of the lower copy to that tile's broadcast pins.

doc/images/ptr_top_congestion_after.png shows the map. The detailed router
ended with no violation, and the final database times at +33.2 ps of setup at
SS and +15.5 ps of hold at FF in functional mode (report_timing.tcl on the
extracted parasitics), against +55.4 and +17.9 for t1. The lower setup is a
path inside ``u_setup`` (``s5_dx`` to ``s6_qx``), which moved with the
placement.

The remaining two tracks are listed in signoff/pending. Both spots are pin
edges that every trial crowded in some form: the pixel memories with 522 pins
on one edge, and the corners of the column 0 tiles where 167 broadcast taps
turn into the tile pins.

Not checked: timing after detailed routing for any trial but t1 and t7, and
the IR drop and sign-off for any trial.
