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
net, removes the repair buffers of those trees (5,706, and keeps 161 that also
drive logic or feed one that does), and builds one chain a bit and tile row: a BUFx6f beside each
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
global route, end of stage, tracks over  21               9                        4
of them at a broadcast crossing          16               0                        0
top setup at SS after global route       +50.7 ps         +25.1 ps                 +27.8 ps
top setup at SS / hold at FF, final      +56.9 / +9.2 ps  not routed               +27.8 / +7.3 ps
detailed route violations                0                not routed               0
flat setup at SS / hold at FF            +11.7 / +7.5 ps  not routed               +11.7 / +9.5 ps
placed cells of the top                  not counted      not counted              40,514
=======================================  ===============  =======================  =====================

The first clean-clone sign-off of the chained top (commit 68f7b2e) failed
three checks on one cause: the script had removed the tree buffers in front of
five buffers that it kept because they also drive the copy registers' own
logic, and left those five inputs undriven.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 33 s
           fail undriven: 5 undriven nets and pins not listed under [[allow]] what = "undriven":
           load_slew14143.A, load_slew14206.A, load_slew14215.A, load_slew14218.A, rebuffer7321.A
   FAIL  equiv        5 of 6 items passed, 138 s
           fail registers: 5 of 5163 registers' next states differ from the synthesised netlist:
           u_broadcast.g_copy[0].copy_data[158], ...
   FAIL  rtl          5 of 6 items passed, 328 s

A kept buffer now keeps every tree buffer in front of it (161 kept, 5,706
removed), and a scratch check of the database after the script found no
undriven input. The figures below are from the corrected layout.

The run with the heads halfway was routed to GDS, and its placed cells hold
3,139 chain buffers and 6,488 repair buffers. Its timing figures are the
flow's own, with the 8 ps hold uncertainty included. The estimate at
placement comes from a scratch run of the script on the placed database.

.. image:: ../doc/images/ptr_top_congestion_2p4.png

What is left
------------

The four tracks left lie at tile corners and in the spine, none in a channel:
one at the north-east corner of the south-west pixel SRAM (33.6, 102.6) um,
where 2.3 also ended over, two at the north-west corners of tiles (3,0) and
(3,2) (67.3 and 274.7, 102.6) um, where the chains of tile row 3 stand beside
the tiles' pins and turn up into the channel, and one on the spine's east side
by the lower broadcast copy (66.1, 119.7) um. The detailed router clears them.
The layout with the five buffers left undriven ended 6 tracks over at nearly
the same places, which shows the spread of the count. On that layout, counting
the guides on the vertical layers across y = 301 um between x = 55 and 70 um,
beside the upper broadcast copy, gave 627 nets:

.. code-block:: text

   232 synthesized logic   153 rebuffer   19 load_slew     the feed of the copy registers
   122 chain nets            5 chain heads  84 copy outputs   the chains of rows 0 and 1
     7 setup, 5 clock

The copy registers are fed from the broadcast unit's middle region, about
100 um away, and repair has split that feed too, into about 2.4 nets a bit
(385 nets for 169 bits). The chains of the row beside a copy add about 200
nets there, because their first buffers stand beside the tile's pins, on the
other side of the copy registers from the channel. No run tried a chain for
the copies' feed, or first buffers in the channel mouth, so the
``top_global_route`` row stays in the pending list with 4 tracks. The top's
setup fell by about 25 ps with the chains, which carry the broadcast over four
buffers and about 420 um, and stays met.
