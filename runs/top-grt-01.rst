top-grt-01: the top's global-route overflow beside tile (2,0)
=============================================================

The top's global route ends with a few tracks of overflow, which the detailed
router has cleared so far (top-route-01, top-route-07). Our rule is that
detailed routing starts only from a global route without overflow, so these
runs looked for the cause in the map of the global route. Every run went from
the floorplan to the global route (``make grt-top``) in ``build/ptr_top-grt``
with 4 threads, on the synthesized netlist and the frozen tile views and GDS of
``build/snap0``. No run went on to detailed routing.

The maps are drawn by ``flow/ptr_top/congestion_map.tcl`` in the router
(``$(PNR)`` of tools/tools.mk) from the database of the global route, for
example::

   STAGE_DB=build/ptr_top-grt/5_1_grt.odb STAGE_LAYERS="M2 M7" \
   STAGE_AREA="0 90 110 230" STAGE_TITLE="top-grt-01 base, committed floorplan" \
   STAGE_IMAGE=doc/images/ptr_top_congestion_before.png $(PNR) flow/ptr_top/congestion_map.tcl

Each gcell shows the share of its tracks that are taken in its fuller
direction. The share counts the supply straps and the quarter of every layer
that the global route holds back, so an empty gcell shows about 25%.

Map before
----------

The committed floorplan (run base, the same figures as the current build)
gave 8 tracks of overflow on 8 edges in the first pass and 7 on 7 after the
repairs on the global routes:

.. code-block:: text

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (55.9, 140.2) (58.1, 142.5) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

In the end six of the seven gcells lie in the spine at x 58.7 to 67.3 um and y
119.7 to 153.9 um, on M3 (4), M5 and M7, and the seventh at (172.7, 317.5) um
on M3, at the south-west corner of tile (0,1). The map
(doc/images/ptr_top_congestion_before.png) shows the spine beside tile (2,0)
full on its vertical layers from x 45 to 68 um and y 120 to 190 um, so the
overflow is the edge of a large full area and not a local spot.

Of the 162 nets on the last overflowing edges, 75 are taps of the broadcast
copy for rows 2 and 3, 20 feed its registers and 11 are scan links. Across y =
135.4 um between x 54 and 70 um, 737 nets run on vertical layers:

- 200 taps of that copy,
- 138 from tile pins, 41 of them from tile (2,0) and most of the rest the
  drains of rows 0 and 1 on their way to the drain collection by the pixel
  memories,
- 61 scan links.

Cause
-----

- The registers of the rows 2 and 3 copy sit in their region at the west end
  of the channel between rows 2 and 3 (y 111 to 120 um). The word that they
  load comes from the setup unit's queue, placed at y 120 to 200 um, and the
  taps to tile (2,0) go back up to its broadcast pins at y 150 to 203 um. Both
  bundles run beside the array's halo between y 120 and 150 um.
- The placer keeps every cell that is not a member out of a region, and only
  buffers that repair adds later land inside. The region of rows 2 and 3
  holds its 169 registers and 105 such buffers, while the
  copy's own 167 enable gates stand at its north edge (y 109 to 141 um, median
  121 um). Four of the seven last overflowing gcells lie on that edge (y 119.7
  to 121.4 um). The comment of the generated ``macros.tcl`` says that other
  cells may share the regions, which the placer does not do.
- The scan chains of the top run north and south. The 5,046 links have 70,038
  um of vertical and 10,904 um of horizontal span, and 748 links are over 20
  um high. ``flow/scan/stitch_chains.tcl`` sorts the flops on their x, where
  its comment says that the bands go from north to south (index 1 of
  ``{inst x y}`` in ``walk``). The tile uses the same script.
- The last gcell in the north is one of the crossings of the channel between
  rows 0 and 1 with the column channels, where the taps of the rows 0 and 1
  copy turn at the tile corners and 300 to 500 repeaters stand in each
  crossing.

Trials
------

A1 moved each copy region to face the broadcast pins (tile y 37.5 to 90.1 um)
of the column 0 tile in the row nearer the middle, so that the word arrives
where the taps leave: (48.08, 150.44) to (68.08, 195.72) um for rows 2 and 3,
cut at the middle region, and (48.08, 253.16) to (68.08, 305.72) um for rows 0
and 1. The spine then had no overflow (doc/images/ptr_top_congestion_after.png),
but 26 edges overflowed, 21 of them in the channel between rows 2 and 3,
mostly on M4 at x 73 to 139 um. The new region took the place where the queue
had been (3,363 cells in that box before, 218 after), the spine's logic moved
north, and the drain collection's return registers for tiles (0,3), (1,2),
(2,2), (2,3), (3,2) and (3,3) moved into that channel at x 132 to 163 um. 380
nets then crossed the channel at x = 100 um, against 344 before.

.. code-block:: text

   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (171.0, 108.3) (173.3, 110.6) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.

A2 added soft keep-outs over the whole length of the channels between tile
rows. The placer's repair cannot put repeaters under them either: setup after
detailed placement fell to -340 ps, and logic and buffers crowded the column
channels, with 225 edges left.

A3 kept A1 and put the 665 registers of the drain collection in a region of
the spine west of the broadcast regions (x below 38.08 um). The region kept
every other cell out as well: that part of the spine went from 15,410 cells of
other units to 441, the logic was packed into x 38 to 68 um, and 2,944 edges
overflowed.

Figures are from the functional mode at global route. Wire length is that of
``report_wire_length -summary -global_route`` on each database. The die is
481.92 x 421.44 um (203,100 um2) in every run.

=====  ============================  ================  ================  ========  =======  ========  =======  ===========
run    change                        overflow, first   overflow, end     setup SS  hold SS  setup FF  hold FF  wire length
                                     (edges/tracks)    (edges/tracks)    (ps)      (ps)     (ps)      (ps)     (um)
=====  ============================  ================  ================  ========  =======  ========  =======  ===========
base   committed floorplan           8 / 8             7 / 7             +71.9     +40.3    +228.9    +19.7    1,024,674
A1     copy regions at the pins      31 / 31           26 / 26           +70.4     +40.3    +237.3    +17.4    1,013,439
       of tiles (1,0) and (2,0)
A2     A1, keep-outs over the        231 / 231         225 / 225         +4.7      +33.3    +195.1    +16.7    1,212,465
       whole channels
A3     A1, collection region         3,230 / 5,836     2,944 / 5,054     -149.9    +42.2    +119.8    +14.2    1,190,315
       west of the broadcast
=====  ============================  ================  ================  ========  =======  ========  =======  ===========

None of the trials beat the committed floorplan, so the floorplan generator is
unchanged and ``build/ptr_top-grt`` holds the base run again, which gave the
same figures as the first time. The global route still ends with overflow.

Left for the next run
---------------------

- A1 removes the spine's overflow. It needs copy regions that take little of
  the spine, because every region keeps the other cells out: for example a
  strip a few um wide along the halo in front of the tile's broadcast pins,
  with the copy's enable gates in the group, so that they no longer stand at
  the region's edge.
- The scan order in ``flow/scan/stitch_chains.tcl`` sorts on x. Sorted on y as
  its comment says, most of the 70,038 um of vertical scan links in the spine
  should go. This changes the tile's chains as well.
- The comment in ``macros.tcl`` on shared regions, and the plan's floorplan
  section, which places each copy at the west end of its channel, follow any
  change of the regions.

Not checked: detailed routing of any trial, timing after detailed routing,
DRC, the IR drop and sign-off. The trials did not change the grid, the pins or
the die.
