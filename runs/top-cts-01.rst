top-cts-01: the top's clock tree
================================

``make cts-top`` builds the tree on top-place-12 with the tile's routed views.
The four SRAM clock pins leave the clock net before the build
(``pre_cts.tcl``), and the tree builder is bounded with ``-max_skew 60``. It
balances the 16 tile clock pins against the spine registers by the insertion
in the tiles' views, so the pins come out about 176 ps ahead:

.. code-block:: text

   [INFO CTS-0901]  Latency 293.4 - 462.1 ps, skew 168.8 ps, largest slew at a register 33.0 ps, wire 8811 um
   [WARNING CTS-0928] By the timer the registers of clk lie 92.7 ps apart, over all ways and edges, derates included.

In top-cts-01 each SRAM was then hung on the net of the nearest leaf buffer.
Both staging SRAMs landed on one leaf net, at the ends of long branches, and
the first was clocked 134 ps after the registers on that net:

.. code-block:: text

   SRAM u_splat_in.g_staging[0].u_sram.u_macro net clknet_leaf_230_clk loads 21 arrival 649.6
      load u_splat_in.beat_data[107]$_DFFE_PP_/CLK 515.5

In top-cts-02 each SRAM gets a buffer of its own beside its clock pin, a copy of
the nearest leaf buffer on that buffer's input net (``post_cts.tcl``). The
SRAMs are then clocked with the registers. Timing repair follows with the port
budgets counted from the mean clock arrival. All figures are at SS with
propagated clocks and placement parasitics.

==================================  ============  ============
figure                              top-cts-01    top-cts-02
==================================  ============  ============
setup WNS (ps)                      +35.5         +29.3
TNS (ps)                            0             0
hold WNS (ps)                       +16.2         +23.8
clk latency, early to late (ps)     419 to 650    419 to 531
latest clk sink                     staging SRAM  staging SRAM
standard cells                      38,583        37,525
standard cell area (um2)            4,989.5       4,890.4
==================================  ============  ============

Without derates, the clock arrivals of top-cts-02 at SS are:

=============================================  =====  ============
sinks                                          count  arrival (ps)
=============================================  =====  ============
spine registers on ``clk``                     4,889  458 to 477
tile registers (pin arrival plus 151 to 176)   16     445 to 496
SRAM clock pins                                4      476 to 505
=============================================  =====  ============

So the core clock spreads over 60 ps across tiles and top, against the
specification's 100 ps. The tiles' inner spread (151 to 176 ps at a 30 ps clock
slew) comes from their views' ``min_clock_tree_path`` and
``max_clock_tree_path``. With the 5% derates the early and late latencies lie
112 ps apart, and ``report_clock_skew`` gives 105.0 ps of setup skew with the
30 ps uncertainty in. ``ring_clk`` spreads over 77 ps, for which the
specification sets no bound.

Hold repair inserted 2,499 buffers over both corners, starting from the staging
SRAMs' write data (-33.8 ps), and left +10.0 ps at the worst corner.
The nominal arrivals come from a scratch script. Flat timing through the
tiles' netlists, global route and FF timing after the tree were not run here.
The flow's own ``4_cts_final.rpt`` is written before the timing repair and the
second reading of the constraints, so its slack is not the tree's.
