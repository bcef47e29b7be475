top-grt-03: global route of the top with the clock gates of release 2.0
=======================================================================

Release 2.0 adds 18 clock gates to the top and 27 to each tile. The top's
floorplan, pins, grid and regions stay as in release 1.1. The first top built
with the gates (run A, ``build/ptr_top`` at commit e311717, 6 threads) ended
its global route with 13 tracks over the adjusted capacity on 13 gcell edges,
against 2 in release 1.1 (top-grt-02). The detailed router then ended with
0 violations.

.. code-block:: text

   [INFO GRT-9011] Tightest area (171.0, 108.3) (173.3, 110.6) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Broadcast copy gates
--------------------

In run A the two broadcast copy gates (``u_broadcast.g_copy[*].u_data_gate``)
were placed with the unit's other sequential cells in the middle region of the
spine, at (52, 224) um, while the 167 registers that each gate clocks stand in
the copy regions at the west ends of the channels between rows 0 and 1 and
rows 2 and 3. Each gated clock therefore ran about 110 um north or south
before its tree began. The floorplan script now puts a clock gate of the unit
into the region of the copy whose registers it clocks (commit 7db7a5b of
``flow/floorplan_top.py``; run B in ``build/lead/top2``, then ``build/ptr_top``
in the record run, with the same figures).

==================================  ===============  ===============
top, flow timing                    run A            run B
==================================  ===============  ===============
copy gates at                       (52, 224) um     (49, 302), (50, 120) um
setup at the final, SS              +50.9 ps         +57.5 ps
hold at the final, FF               +15.2 ps         +18.0 ps
gate enable setup, SS               +204.6 ps        +169.0 ps
gate enable hold                    +107.6 ps        +96.4 ps
global route overflow               13 on 13 edges   15 on 15 edges
detailed route violations           0                0
==================================  ===============  ===============

The move gained timing but not routing. The overflow sits where it was in
release 1.1's early runs (top-grt-02, run S): at the crossing of the channel
between tile rows 0 and 1 with the channel between columns 0 and 1, on M2, M4
and M6, where the 130 wires of the upper broadcast copy turn into the west
pins of tiles (0,1) and (1,1) and the vertical wires of the column channel
cross them. A few more edges are at the lower copy's crossing and at the pin
edge of the lower pixel memory.

.. image:: ../doc/images/ptr_top_congestion_2p0.png

The map is drawn by ``flow/ptr_top/congestion_map.tcl`` from run B's global
route (``STAGE_LAYERS="M2 M7" STAGE_AREA="140 280 210 350"``).

Tighter tree
------------

The fix of signoff-05 bounds the top's tree to 25 ps of skew and repairs hold
to 35 ps (commit 02da606). Its global route ended with 8 tracks on 8 edges, the
tightest at (171.0, 104.9) um, the same crossing of the lower broadcast
channel, and the detailed router again with 0 violations. The hold repair added
about 6,200 buffers at the top (42,544 to 48,733 placed cells).

What is left open
-----------------

We did not find what raised the count from 2 to 13 and 15. The tiles' pins and
the top's floorplan are those of 1.1. Two changes reach the crossing: the
copy registers now hang on a gated branch of the tree, and the setup repair
after the global route resized about 3,400 cells for broadcast paths that
missed by up to 44 ps there (``RSZ-0094``, 35 endpoints at the tiles'
``bcast_data`` pins). Neither was tried on its own, so the cause is not
confirmed. The row
``top_global_route`` of the pending list carries the figure, as it did for
1.1, and the detailed router ends clean.
