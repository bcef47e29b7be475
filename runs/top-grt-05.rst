top-grt-05: broadcast chains, release 2.4
=========================================

The top's global route had ended over the adjusted capacity at the crossings
of the broadcast channels with the column channels since release 1.1 (2, 8, 1
and 11 tracks in 1.1, 2.0, 2.1 and 2.3). top-grt-04 traced it to the slew
repair, which buffered each 8-load broadcast net into about 2.5 nets in the
channels, and named one trunk a bit as the cure that had not been tried. The
first layout of the 2.4 RTL, with the 2.3 flow, ended 21 tracks over, 16 of
them at the column-1 crossings (x = 172.1 um) of both broadcast channels.

Cause
-----

Counting the global-route guides across the upper broadcast channel at
x = 172.14 um on that layout gave 390 nets for the 169 bits of its copy:

.. code-block:: text

   187 rebuffer    no tile pin      49 rebuffer    with a tile pin
    54 load_slew   no tile pin      45 load_slew   with a tile pin
    31 tile row 0 outputs           14 max_length, 6 clock, 4 others

Tracing bit 5 of that copy showed why the trees split. A tile's ``bcast_*``
pins sit at the north end of its west edge, so of the two rows that a copy
feeds, the south row's pins face the copy's channel and the north row's pins
lie about 90 um up, beside the channel or margin north of that row. Repair
built one tree along the channel for the south row and another up the spine
and along the north margin, or up the column channels, for the north row, and
each crossing carried both.

Fix
---

Before the clock tree, ``flow/ptr_top/broadcast_trunks.tcl`` finds every tile
pin of the broadcast by query, traces it back through buffers to its source
net, removes the repair buffers of those trees (5,711, and keeps 156 that also
drive logic), and builds one chain a bit and tile row: a BUFx6f beside each
tile's pin, in the channel beside the tile, each driving its pin and the next
buffer. The chain of the row whose pins lie away from the source starts with
a BUFx8 head halfway up the spine's east side. The chains and their nets are
kept from later repair. Each channel or margin now carries the chain of the
one row whose pins face it.

The first try placed the heads beside their sources. The legalizer then moved
100 of them into the edge of the broadcast region and the mouth of the lower
channel, which overflowed there (9 tracks). The second places them halfway up.

=======================================  ===============  =======================  =====================
figure                                   2.4, no chains   chains, heads at source  chains, heads halfway
=======================================  ===============  =======================  =====================
estimate at placement, tracks over       7                15                       1
global route, end of stage, tracks over  21               9                        6
of them at a broadcast crossing          16               0                        0
top setup at SS after global route       +50.7 ps         +25.1 ps                 +30.7 ps
top setup at SS / hold at FF, final      +56.9 / +9.2 ps  not routed               +33.5 / +9.5 ps
detailed route violations                0                not routed               0
flat setup at SS / hold at FF            +11.7 / +7.5 ps  not routed               +11.7 / +9.5 ps
placed cells of the top                  not counted      not counted              40,172
=======================================  ===============  =======================  =====================

The run with the heads halfway was routed to GDS, and its placed cells hold
3,139 chain buffers and 6,460 repair buffers.

.. image:: ../doc/images/ptr_top_congestion_2p4.png

What is left
------------

The six tracks left lie in the spine, none in a channel: two at the north-east
corner of the south-west pixel SRAM (x = 33.6 to 34.2 um, y = 92 to 101 um),
where 2.3 also ended over, two by the spine logic beside the lower pixel SRAM
(45.6, 119.1) um, one at tile (3,0)'s north-west corner (69.5, 102.6) um and
one on the spine's east side at (58.1, 301.0) um, where the chains of tile
row 1 leave for column 0. The detailed router clears them. The top's setup
fell by about 20 ps with the chains, which carry the broadcast over 4 buffers
and about 420 um, and stays met. No run tried to clear the spine's spots, so
the ``top_global_route`` row stays in the pending list with 6 tracks.
