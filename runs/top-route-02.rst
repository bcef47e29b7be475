top-route-02 to top-route-04: chains, memory clocks, band straps and hold margin
===============================================================================

These runs rebuilt both levels on a new machine from the committed files and
took the top through its failures of top-signoff-01 with the sign-off
command's ``--only`` runs (crossings, equiv, gatesim, ir) and the project's
flat timing and skew scripts. The whole sign-off of the top was not run again.

Crossings. The stitching now finds the reset synchronizers' first stages by
the wrappers' register name as well, since their D comes from a port and not
from a flop of another clock. Chains 82 and 83 end on ``sync_rst_n`` of the core
and ring reset synchronizers, and the shift-mode entry for the resets, which
matched nothing, is gone. ``crossings`` passed 8 of 8 items on top-route-02.

IR drop. The voltages that sign-off wrote for top-route-02 showed the drop in
the margins and channels, not over the tiles (4.9 mV at the tile pins):

.. code-block:: text

   VDD worst 58.3 mV: output1006, hold21179 at x 143 to 144, y 1.35 um (south margin)
   by region (mV):  south margin 58.3, channels 44.0, north margin 24.5, spine 11.5, tiles 4.9

Along the south margin the drop rose by about 0.6 mV/um from the spine to the
bus corridor of column 0 and fell within 20 um east of it, where the channel's
M5 and M7 pair stands. The input, output and hold buffers of the 520 bus bits
sit in front of the corridors, where M5 is full of bus wires, and they drew
their current over up to 80 um of M1 and M2 rails. top-route-03 added M5
straps beside each corridor and at the middle of each column, cut by the tiles
so that they stand only in the bands, and an M6 pair along each margin and
channel that joins them to the M7 straps.

Memory clocks. top-route-03 failed equivalence on the clock pins of both
staging memories, and every pixel came out zero in the gate-level bench: the
nearest leaf buffer, whose input the memory's own clock buffer copies, was now
a ``ring_clk`` leaf. Leaves now count only when they trace to the memory's
own clock port (top-route-04). ``equiv`` passed 6 of 6 and ``gatesim`` 24 of 24.

Flat timing. On top-route-03 the flat timing of the top with all 16 tile
netlists missed hold at FF by 1.3 ps on ``isp_bus_in`` into the row 0
feedthrough flops, where the flow had read +8.8 ps through the tiles' views.
The top's hold margin went from 10 to 20 ps.

======================  ===========  ===========  ===========
figure                  route-02     route-03     route-04
======================  ===========  ===========  ===========
flow setup SS (ps)      +47.7        +52.4        +59.3
flow hold FF (ps)       +9.4         +8.8         +16.8
flat setup SS (ps)      not run      +40.5        +40.5
flat hold FF (ps)       not run      -1.3         +6.5
clk skew SS (ps)        not run      59.7         76.1
IR VDD (sign-off)       8.3%         not run      3.21%
IR VSS (sign-off)       6.8%         not run      4.07%
equiv                   not run      FAIL         PASS
======================  ===========  ===========  ===========

What stays open: the drop is still over the top's 2.0% on both rails. On VDD
the worst point is still among the bus buffers in the south margin, and on
VSS it is the pixel memory in the south-west corner, whose M4 pins reach the
grid only through the spine's M5 straps. Neither was worked on further. The
whole sign-off of the top (with DRC and LVS) and of the tile were not rerun on
these databases.
