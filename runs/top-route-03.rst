top-route-03: a top grid that meets the IR drop limit
=====================================================

The top's static drop was over its 2.0% share on both rails after
top-route-02. These runs rebuilt the top three times with a new grid, each to
the final database, and judged each with
``signoff run signoff/ptr_top.toml --only ir``.

Cause
-----

We first repeated the IR run on the database of top-route-04, rebuilt from a
clean build folder. It gave 3.21% on VDD and 4.07% on VSS, exactly the earlier
figures, but the tiles drew no current in it: no tile sign-off report was in the
build folder yet, and the command takes a hardened block's power from its own
run. The earlier figures were therefore made without the tiles' 211 mW, and
every later run below has them at 13.22 mW a tile.

The maps of the voltage files showed the whole south margin at 10 to 22 mV and
the south-west pixel memory at 24 to 28 mV on VSS, while the north margin was
at 1 to 7 mV. The M8 and M9 straps started at the first bump, 25 um from the
die's origin, so the south margin, the west side of the spine and the
south-west memory had no M8 or M9 above them.

With the mesh moved to the die's edges (top-route-05), we ran the sign-off's
own IR script on that routed database with the resistance of some layers cut
to 1%, to see where the drop sat:

=================================  ==============  ====================
layers made nearly ideal           pixel memory    south margin
=================================  ==============  ====================
none (top-route-05)                24.0 mV         22 mV
M8, M9, V8, V9                     4.9 mV          17.3 mV
M1, M2, V1 to V3                   21.7 mV         9.8 mV
M8 and M9 at half resistance       16.0 mV         19.8 mV
=================================  ==============  ====================

The sign-off gives M7 to M9 about 0.4 ohm a square, no better than M5, so the
mesh carried most of the memory's drop. The margin's drop was half in the
rails: the band stubs stood up to 20 um apart, and the bus corridors, 20 um
wide with M5 full of bus wires, had none. The worst channel cells were clock
buffers 20 um from a stub.

Fix
---

- M8 and M9 straps 1.9 um wide at 6.25 um, 1.2 um apart, as close as their
  spacing rules allow, with a VSS strap under the centre of each VSS bump. The
  feed points went from 216 to 432 on VDD and 648 on VSS.
- M5 stubs at the spine's 5.4 um pitch in every band outside the corridors.
- In the margins' corridors, M3 stubs at 5.4 um to an M4 pair along each
  margin. The grid generator adds a short M4 pair across each corridor in the
  channels as well.
- The floorplan stops when signoff/ptr_top.toml's feed points differ from
  the grid's.

The first route with this grid (top-route-06) left 67 M4 spacing violations in
the north margin, all between the VSS strap and the M4 landing of a VDD rail's
via stack 70 nm away:

::

   Violations left: 67 Metal Spacing on M4.
     1 at ( 23.12 416.08 ) - ( 23.22 416.15 ): pins or wires hemmed in by obstructions or supply wires

Each M4 strap is now 0.216 um wide and centred on a rail of its own net, three
rows from the other strap, so that no rail of the other net comes within the
spacing. top-route-07 routed with no violation.

Results
-------

===================  ===============  ===============  ===============  ===============
run                  top-route-04     top-route-05     top-route-06     top-route-07
===================  ===============  ===============  ===============  ===============
grid                 mesh from bumps  mesh from edges  dense mesh,      M4 on own rails
                                                       band stubs
tile power           none             13.22 mW each    13.22 mW each    13.22 mW each
VDD drop             3.21%            2.51%            1.12%            0.99% (6.95 mV)
VSS drop             4.07%            3.43%            1.72%            1.72% (12.1 mV)
worst place          south margin,    south margin,    pixel memory     pixel memory
                     pixel memory     pixel memory
global overflow      not recorded     not recorded     not recorded     8 tracks
route violations     0                0                67               0
setup, SS (flow)     +59.3 ps         +38.7 ps         +49.6 ps         +84.9 ps
hold, FF (flow)      +16.8 ps         +10.2 ps         +12.2 ps         +16.1 ps
===================  ===============  ===============  ===============  ===============

The detailed router cleared the global route's last 8 tracks of overflow (6 on
M3, 1 on M4, 1 on M5) in top-route-07. Both rails are now within the top's 2.0%; with the tile's own 0.36% the
total stays within 3%. The memories' power in these runs is the specification's
figure added to their views' own power (about 9.8 mW for a 64x256 memory), as
the sign-off command counts it.

Not checked here: DRC and LVS of the new grid, flat timing and skew. They come
with the whole sign-off run of the rebuilt design.
