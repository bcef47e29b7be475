base-01: cells by kind and hold buffers by cause, release 2.0
==============================================================

Before any change of release 2.1 we counted the placed cells of both levels of
release 2.0 by kind, and the hold buffers by the endpoint pin that they serve
and by path class. The 2.0 databases were rebuilt from commit 4bbf61c and
copied aside, and ``make count-tile count-top`` read them at the clock tree
stage and at the final stage:

.. code-block:: text

   make count-tile count-top COUNT_TILE_DB=.../ptr_tile/6_final.odb COUNT_TOP_DB=.../ptr_top/6_final.odb

Placed cells are every instance but fill, decap, taps and macros. This gives
the figures of the 2.0 records exactly: 35,832 tile cells, 3,547 tile hold
buffers and 48,733 top cells. A hold buffer is classed by following its output
through buffers and inverters to the pins it reaches (``scan`` for a scan
input or scan output, ``data`` for any other pin, ``both``), and by the start
and end of the paths through it. The count fails on an instance that fits no
kind, a missing database or chain record, and ``make fault-count`` shows it
failing on a renamed hold buffer and on a missing stage.

Cells by kind
-------------

==============  ==========  ==========  ==========  ==========
kind            tile CTS    tile final  top CTS     top final
==============  ==========  ==========  ==========  ==========
logic           23,354      23,354      14,420      14,414
registers       6,353       6,353       5,050       5,050
clock gates     31          31          18          18
clock tree      316         316         337         337
hold buffers    3,046       3,547       7,589       15,923
repair buffers  1,696       1,696       11,193      11,233
rebuilt logic   0           0           78          84
port buffers    532         532         1,610       1,610
ties            3           3           64          64
placed cells    35,331      35,832      40,359      48,733
==============  ==========  ==========  ==========  ==========

Hold buffers
------------

==========================  =========  =========
tile, final                 buffers    share
==========================  =========  =========
scan inputs                 2,795      78.8%
  hops between branches     2,757
  within a branch           29
  at a port                 9
bus entry (``isp_bus_in``)  232        6.5%
other input ports           435        12.3%
ring inputs                 66         1.9%
between clock branches      19         0.5%
==========================  =========  =========

==========================  =========  =========
top, final                  buffers    share
==========================  =========  =========
scan inputs alone           3,823      24.0%
scan and data, via logic    7,916      49.7%
bus entry                   1,014      6.4%
bus exit                    763        4.8%
ring                        73         0.5%
other (streams, memories)   2,334      14.7%
bus between rows            0
broadcast                   0
==========================  =========  =========

In the tile, 2,757 of the 3,547 hold buffers sit on scan hops between two clock
branches (the chains hopped 825 to 1,042 times each), which is the account of
the plan. Only 19 sit on functional paths between branches.

At the top, 11,739 of the 15,923 hold buffers serve scan inputs, 7,916 of them
also functional D pins through logic, so they delay functional paths too. Most
are within one branch (7,089 against 4,623 at hops), so the 35 ps margin, not
the hops, made them: chain 82 has 12 hops and 3,680 buffers. The hold repair
after the global route doubled the top's buffers (7,589 at the tree, where
repair stopped at its buffer limit, 15,923 at the end). No hold buffer sits on
the bus between tile rows or on the broadcast.

Figures that release 2.1 is judged against
------------------------------------------

=================================  ==========  =================
figure                             2.0         run
=================================  ==========  =================
tile hold buffers                  3,547       power-02
top placed cells                   48,733      release-03 (1.1: 42,544)
top setup at SS                    +19.4 ps    release-03
top global route                   8 tracks    top-grt-03
power, tile                        6.60 mW     power-02
power, block                       153.67 mW   release-03
=================================  ==========  =================

After: release 2.1
------------------

The same count on the 2.1 layouts of signoff-06 (``make count-tile
count-top``, final stage). Spare cells are a kind of their own, and the spare
flops count as chain members.

==============  ==========  ==========  ==========  ==========
kind            tile 2.0    tile 2.1    top 2.0     top 2.1
==============  ==========  ==========  ==========  ==========
logic           23,354      23,017      14,414      14,474
registers       6,353       6,353       5,050       5,050
clock gates     31          31          18          18
clock tree      316         260         337         426
hold buffers    3,547       1,025       15,923      6,855
repair buffers  1,696       1,628       11,233      11,122
rebuilt logic   0           460         84          0
spare cells     0           366         0           483
port buffers    532         532         1,610       1,635
ties            3           3           64          64
placed cells    35,832      33,675      48,733      40,127
==============  ==========  ==========  ==========  ==========

==========================  ==========  ==========
hold buffers by class       2.0         2.1
==========================  ==========  ==========
tile: scan inputs           2,795       131
tile: bus entry             232         260
tile: other input ports     435         501
tile: ring inputs           66          67
tile: between branches      19          66
top: scan inputs            11,739      270
top: bus entry              1,014       2,578
top: bus exit               763         0
top: ring                   73          271
top: other                  2,334       3,736
==========================  ==========  ==========

The tile lost 2,522 hold buffers on scan hops with the chains by clock branch.
The top lost 11,469 on scan inputs with the 10 ps margin and the branch order,
and gained 1,564 at the bus entry with the inputs' 25 ps lead. In the 2.1
tile the repair rebuilt 460 cells of logic (``remap`` cells), where 2.0's had
none. They come from the repair after the clock tree. Its sizing pass left 8
endpoints failing by up to 9.1 ps in 2.1 (the worst on the ring node's scan
enable), so the buffering and logic rebuild passes that followed were kept:

.. code-block:: text

   1s |  0 |    0 |   0 | ... |  -9.054 | -53.5 | 8 | u_ring_node.word\[0\]$_DFF_P_/SE
   2b | 377 | 3170 | 334 | ... |  10.683 | -12.0 | 3 | u_pixel_rf/g_entry\[14\].u_entry_gate.u_cell/SE
   3r | 377 | 4349 | 334 | ... |  14.960 |  -0.0 | 1 | u_cover.stage1_q\[19\]$_DFFE_PP_/D

In 2.0 the same passes gained nothing over the starting point and were taken
back (row ``back`` of its log), so no rebuilt cell stayed. The rebuilt logic
is part of the final netlist that the sign-off command's equivalence check
proves against the RTL. This reading comes from the two stage logs
(``cts/flow.log`` of each build); no run was made for it.
