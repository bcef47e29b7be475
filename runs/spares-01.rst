spares-01: spare cells in the tile and the top
==============================================

Both levels were laid out again from the 2.0 build with the spare cells of
release 2.1 (plan, section Spare cells): 28 clusters and a spare clock gate in
the tile, 37 clusters and a gate in the top. Each level went to GDS with
``make final-tile views-tile THREADS=4`` and ``make final-top THREADS=4``. The
tile's sign-off groups and the top's logic groups ran with ``--only``; no whole
sign-off run was made.

Spare flops behind a tied gate
------------------------------

The first early run of the tile failed on the chain stage after every spare
flop, in both modes:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 196 s
           fail endpoints/func: 28 endpoints are unconstrained: g_evaluator[0].u_evaluator.out_depth[5]$_DFF_P_/SI, ...
           fail endpoints/shift: 28 endpoints are unconstrained: g_evaluator[0].u_evaluator.out_depth[5]$_DFF_P_/SI, ...

The timer evaluates the spare gate's output as constant 0 whenever its enable
is tied low, whatever ``SE`` holds, so in shift mode too the spare flops had no
clock and launched nothing into the next ``SI``. A false path from the flops did
not help (the endpoints stayed unconstrained). Both levels' constraints now take
the spare gate's enable as high by case analysis, with its reason, so the spare
flops and their chain hops are timed in both modes. This adds paths and removes
none. The early run then passed with 7 exceptions in place of 6.

The spare flops in the equivalence check
----------------------------------------

With every spare made by the layout, equiv could not pair the spare flops with
any register of the synthesized netlist:

.. code-block:: text

   ERROR equiv        4 of 5 items passed, 53 s
           error registers: 28 of 6381 registers' next states are undecided: spare_tile_00_sdfh, ...

The rtl check passed, with the spare flops among the points left to its
random runs. The spare flops, their low ties and the spare gate with its tie
now join the netlist right after synthesis (``flow/spare_netlist.py``). The
floorplan keeps them through its dead-logic removal (``flow/keep_spares.tcl``),
the scan swap carries their dont_touch over, and the placement script adds the
rest of each cluster and releases the flops and the gate for the tree builder.
equiv then passed at both levels.

A cluster of the top overlapped a tap and 33 spare cells lay under blockages at
the first top placement (DPL-0033), because macros cut a row line of the top
into several rows and the keep-outs were kept by row. They are now kept by row
line, and the tile, whose rows are whole, placed exactly as before.

An ``[[allow]]`` entry for the spares' constant outputs failed the structure
check ("1 [[allow]] names that match no finding: constant_output
spare_tile_*"): open outputs are no finding. The configurations say so in a
comment in place of the entry.

Tile
----

================================  ====================  ====================
figure (stage reports)            2.0 build             with spares
================================  ====================  ====================
placed setup at SS                +31.7 ps              +50.4 ps
placed cells                      31,969                32,377
clock tree setup at SS            +19.1 ps              +29.7 ps
clock tree hold at FF             +9.6 ps               +9.8 ps
final setup at SS                 +19.1 ps              +31.1 ps
final hold at SS                  +21.0 ps              +23.4 ps
final hold at FF                  +8.1 ps               +8.0 ps
final cells                       35,832                36,466
final cell area                   5,292.3 um2           5,364.2 um2
hold buffers                      3,547                 3,840
================================  ====================  ====================

Sign-off of the tile with spares, each group in its own run:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 45 s
   PASS  equiv        5 of 5 items passed, 59 s
   PASS  slack        30 of 30 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 692 s
   PASS  clocks       16 of 16 items passed, 692 s
   PASS  sdc          21 of 21 items passed, 692 s
   figures: period_ns=1 setup_slack_ns=0.036875 hold_slack_ns=0.007583 timed_endpoints=25898 exceptions=7
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  routing      6 of 6 items passed, 196 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  crossings    4 of 4 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 319 s

Sign-off setup is +36.9 ps and hold +7.6 ps, against +28.3 ps and +7.75 ps in
power-02. Of the 293 added hold buffers, 56 sit on the chain hops into and out
of the spare flops, whose gate makes a branch of its own. The rest move with
the new tree. Every cluster still has 51 to 161 registers of its own unit
within 8 um in the final placement.

Top
---

The top's stage reports of the 2.0 build were not kept, so its figures stand
against release-03.

================================  ====================  ====================
figure                            2.0 (release-03)      with spares (flow)
================================  ====================  ====================
setup at SS                       +19.4 ps              +38.0 ps
hold at FF                        +25.3 ps              +18.1 ps
cells                             48,733                50,433
global-route overflow             8 tracks              15 tracks
================================  ====================  ====================

The top's 37 spare flops cost 284 hold buffers on their chain hops (172 after
a spare ``QN``, 112 before a spare ``SI``), at the top's hold margin of 35 ps.
Chains stitched by clock branch put the spare flops of a level side by side,
which should leave two hops a chain. The overflow lies in the array's channels,
which hold no spare cell. It is 7 tracks above 2.0's, at the edge of the 2 to 7
tracks by which unrelated changes have moved it.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 47 s

Own checks
----------

- ``make spares-tile spares-top``: "SPARES PASS: 28 clusters of 13 cells and
  spare_tile_gate, 366 cells" and "37 clusters of 13 cells and spare_top_gate,
  483 cells", on the routed netlists and DEFs, and on the placed tile
  (``spares-placed-tile``).
- ``make fault-spares``: the check fails with "spare_tile_00_aoi21 A1 is
  unconnected" on a netlist with that input cut, and with "spare_tile_11_sdfh
  is in no chain" on a chain record without that flop, one fault each.
- ``make eq-tile``, ``early-tile``, ``check-placed-tile``, ``gates-tile`` and
  ``scan-shift-tile`` (5 chains, 6,381 flops) pass, and so do ``gates-top`` (19
  gates, 2,880 registers) and ``scan-shift-top`` (4 chains, 5,087 flops, 80 tile
  chains).

Not run: a whole sign-off at either level, the top's timing, layout and
decks groups, the tile's bench, gatesim, power, IR, DRC and LVS, flat timing
and the hand-off check on the new views. The power of the spares is not
measured.
