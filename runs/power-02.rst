power-02: power of release 2.0 with the register banks gated
==============================================================

Release 2.0 gates the clocks of the register banks that hold: 27 gates in each
tile and 18 in the top, each keyed to the load of its own registers (commits
3c04ddb and e311717, top floorplan 7db7a5b). Both levels were laid out again
from the same scripts and signed off with ``make record THREADS=8`` on the
layouts of commit 7db7a5b, whose figures were committed in f3a56d1. Both runs
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power is measured exactly as in release 1.1: the same workload run
(``+test=workload``, 11,221.5 ns, no window), the same tile instance (0, 0),
TT, and the memories at their views' power plus 6 and 7 mW. The figures by
group and by unit come from ``make power-by-unit`` on both runs and on the
signoff-04 runs of 1.1 (power-01).

Result
------

==========================  ============  ============  ==========
figure                      1.1           2.0           goal
==========================  ============  ============  ==========
tile, mW                    12.485        6.601         9.5
block, mW                   251.058       153.443       205.0
top's own share, mW         51.305        47.822
==========================  ============  ============  ==========

The tile is 47% below 1.1 and the block 39%. Both goals are met with room,
more than the plan's estimate of 8.6 to 9.2 mW a tile: power-01 found that a
holding flop costs 1.15 fJ a cycle at its clock pin and 0.44 fJ in its leaf
tree, more than the plan had assumed.

Tile by group
-------------

==============  ========  ========
group, mW       1.1       2.0
==============  ========  ========
internal        8.657     3.825
switching       3.764     2.687
leakage         0.063     0.090
clock           2.807     1.332
sequential      6.996     2.534
combinational   2.682     2.735
==============  ========  ========

Tile by unit
------------

================================  ========  ========
unit, mW                          1.1       2.0
================================  ========  ========
clock tree                        2.758     1.195
``u_pixel_rf``                    2.459     1.477
``u_resolve``                     2.287     0.310
``u_queue``                       1.115     0.151
other cells of the level          0.679     0.716
``u_cover``                       0.572     0.205
repair and hold buffers           0.505     0.510
port buffers                      0.368     0.357
``u_feedthrough``                 0.328     0.381
evaluators, three                 0.940     0.935
pin registers                     0.267     0.252
``u_issue``                       0.180     0.087
ring node and tile gate           0.025     0.025
================================  ========  ========

The snapshot banks, the queue and the cover and issue stages now cost little
more than their gates. The register file keeps its read muxes and adders,
which switch with every update, so it falls by 40% only. The clock tree
halves, because most of its leaf buffers now sit behind a gate. Leakage rises
by 27 uW with the added cells and the higher SLVT share (5.6% to 8.4%).

Top by unit
-----------

==================================  ========  ========
unit, mW                            1.1       2.0
==================================  ========  ========
16 tiles                            199.753   105.621
memories, configured 6 and 7 mW     26.000    26.000
memories, their views (estimate)    11.356    11.363
repair and hold buffers             2.886     3.545
clock tree                          3.330     2.076
``u_setup``                         2.918     0.601
``u_pixel_out``                     1.229     1.231
port buffers                        0.823     0.816
``u_collect``                       0.788     0.787
``u_broadcast``                     0.759     0.390
other cells of the level            0.699     0.678
``u_splat_in``                      0.487     0.305
ring, hold control, synchronizers   0.030     0.030
==================================  ========  ========

The memories' figures rest on their typical-only views and are estimates.
The top's repair and hold buffers grew by 0.66 mW, which run top-grt-03 ties
to the broadcast paths.

Gating efficiency
-----------------

``make gate-activity`` ran the workload on the 2.0 RTL (commit 7db7a5b) with
the counters of ``tb/ptr_gate_activity.sv``. For each gate, the share of the
11,034 core cycles after reset in which it is open, beside the share in which
its registers load:

=========================================  =====  ======  ======  =======
gate                                       count  flops   open    loads
=========================================  =====  ======  ======  =======
``u_tile.u_resolve.g_bank[*]``             32     976     0.18%   0.14%
``u_tile.u_queue.g_entry[*]``              80     168     2.52%   2.49%
``u_tile.u_queue.u_head_gate``             16     168     19.18%  19.14%
``u_tile.u_cover.u_stage1_gate``           16     172     19.18%  19.14%
``u_tile.u_cover.u_stage2_gate``           16     287     19.18%  19.14%
``u_tile.u_issue.u_splat_gate``            16     128     19.18%  19.14%
``u_tile.u_pixel_rf.g_entry[*]``           256    76      12.07%  11.83%
``u_splat_in.u_beat_gate``                 1      128     31.87%  31.87%
``u_splat_in.u_skid_gate``                 1      128     31.87%  31.87%
``u_setup.u_s0_gate``                      1      25      19.59%  19.58%
``u_setup.u_s2_gate``                      1      144     19.59%  19.58%
``u_setup.u_s3_gate``                      1      118     19.59%  18.86%
``u_setup.u_s4_gate`` to ``u_s6_gate``     3      630     18.88%  18.86%
``u_setup.g_entry[*].u_entry_gate``        8      167     2.38%   2.36%
``u_broadcast.g_copy[*].u_data_gate``      2      167     19.16%  19.14%
``u_tile.u_tile_gate``                     16     279     89.10%
``u_tile.g_evaluator[*]`` gates            48     260     73.86%
=========================================  =====  ======  ======  =======

Counts are over the block (16 tiles), flops are for one gate, and the shares
are the mean over the gates of a row. Each gate opens at most a few tenths of
a percent more often than its registers load: the register file's gate opens
on a select whose update is rejected, the queue's entry gate on a word that
passes straight to the head, and ``u_s3_gate`` on a culled splat, whose
registers keep their own enable.

Timing and layout
-----------------

======================================  =============  =============
figure                                  1.1            2.0
======================================  =============  =============
tile setup at SS, sign-off              +40.7 ps       +28.3 ps
tile hold at FF, sign-off               +9.0 ps        +7.8 ps
tile gate enables, setup at SS (flow)                  +208.3 ps
tile gate enables, hold (flow)                         +76.9 ps
tile clock latency at SS                171.5 ps       181.5 ps
tile cells placed                       32,227         35,832
tile hold buffers                       1,398          3,547
tile cell area                          5,054.4 um2    5,292.3 um2
tile synthesized area                   4,236.7 um2    4,278.1 um2
top setup at SS, sign-off               +37.1 ps       +63.9 ps
top hold at FF, sign-off                +17.9 ps       +13.3 ps
top gate enables, setup at SS (flow)                   +169.0 ps
top gate enables, hold (flow)                          +96.4 ps
======================================  =============  =============

The tile's hold buffers grew by 2,149. The gated branches end at other
latencies than the tile gate's, and the scan chains, stitched by place, link
registers of different branches, so the hold repair buffers more scan paths.
These buffers toggle only with the data that they carry and take 0.51 mW, the
same as in 1.1.

Not measured here: glitch power (the activity comes from a run without cell
delays), other workloads than ``+test=workload``, and other corners than TT.
