top-place-08: the routed tile views, and the insertion counted twice
=====================================================================

These were the first runs on the tile's routed views (LEF and Liberty written
from its ``6_final`` database), with ``make synth-top floorplan-top
place-top`` and no overrides. The floorplan still set each tile's clock pins
ahead of the spine registers by the tile's insertion delay (``set_clock_latency
-178.0`` on ``clk``, from the view's ``max_clock_tree_path`` at a 40 ps clock
slew). Setup and hold both failed on the paths between the top and the tiles:

.. code-block:: text

   worst slack max -230.1
   tns max -1052.7
   worst slack min -45.8

   -323.2  676.8   clock network delay (ideal)
           646.8 ^ g_row[1].g_col[3].u_tile/clk (ptr_tile)

The tile's clock pin was 323.2 ps early, not 178. The timer already reads the
view's clock tree arcs and, with ideal clocks, clocks the pins of a block that
much early by itself (145.2 ps for the early and 170.1 ps for the late edge,
at the ideal clock's zero slew). The floorplan's latency came on top of that.
The first placeholder's Liberty gave those arcs a ``related_pin``, which the
timer does not take as insertion, so the floorplan's latency had been needed
there and hid the fault.

We removed the floorplan's clock latencies. The floorplan now only checks that
the view has the arcs and records the insertion (178.0 ps on ``clk`` and
66.1 ps on ``ring_clk``) in ``floorplan.json``. Run top-place-09 repeated the
flow with that change, and top-place-12 with the current RTL, in which the ring
node's word counter is one bit narrower.

==============================  =============  =============  =============
figure                          top-place-08   top-place-09   top-place-12
==============================  =============  =============  =============
setup WNS, SS, placed (ps)      -230.1         +25.9          +28.1
setup WNS, global place (ps)    -174.5         -73.0          -140.1
TNS (ps)                        -1,052.7       0              0
hold WNS (ps)                   -45.8          +24.3          +27.4
overflow (tracks)               14             9              11
standard cells                  36,121         35,641         35,499
standard cell area (um2)        4,713.7        4,685.6        4,675.1
SLVT share of cells (%)         7.7            4.6            5.2
==============================  =============  =============  =============

Worst setup endpoints of top-place-12 at SS, with scan flops, OCV (5%), the
30 ps uncertainty and the tiles' insertion in:

============================================  ========
endpoint                                      slack
============================================  ========
``g_row[0].g_col[3].u_tile/bcast_data[67]``   +28.1
``g_row[3].g_col[3].u_tile/bcast_data[154]``  +56.0
``u_setup.s6_qy[33]``                         +64.0
``u_setup.s6_qy[23]``                         +65.5
``u_setup.s6_qy[32]``                         +69.1
``u_setup.s4_cy[22]``                         +70.7
============================================  ========

The worst path runs from the broadcast register of rows 0 and 1, in its region
at the west end of the channel between those rows, to the farthest tile of
row 0, 833 ps through a chain of repeaters in the channel. The setup unit's
multiplier stages follow. The worst hold paths (+27.4 ps) are inside the setup
unit and on the ring's scan input. The tile's ``bcast_data`` pins load up to
15.5 fF each (3.0 fF on average), which the broadcast nets carry 8 times.

The channel between rows 2 and 3 carries 341 wires at the middle of column 0,
and no channel overflows. The 11 tracks left are in the spine, most of them
along the north edge of the broadcast region for rows 2 and 3. Hold was judged
at SS only. The global route is an estimate after placement, before the tree.
