release-04: release 2.1 from a clean clone
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 4f2b05a, with the
locked limits beside it and nothing else running on the machine. It built both
levels from RTL to GDS with their views, ran the sign-off command at the tile
and then at the top, then the own checks and the hand-off check, and ended
with exit status 0 after 1 h 45 min 12 s. Commits after 4f2b05a change only
records and documents.

Sign-off
--------

Both levels passed with lock, goals and record judged. The figures equal those
of signoff-06 in the working build to the last digit, so the flow repeats
exactly at 8 threads.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2010 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29976 ... cell_area_um2=5149.2 ... power_mw=6.2975 period_ns=1
            setup_slack_ns=0.035848 hold_slack_ns=0.008124 ...
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3651 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=19624 die_area_um2=2.031e+05 ... power_mw=148.95 period_ns=1
            setup_slack_ns=0.050591 hold_slack_ns=0.007774 ...
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 34 min and the top's 61 min, most of it in the top's DRC
(3,651 s).

Own checks and hand-off
-----------------------

.. code-block:: text

   SCAN PASS: 5 chains, 6381 flops
   SCAN PASS: 4 chains, 5087 flops, 80 tile chains connected
   GATES PASS: 32 gates on scan_en, 5850 registers behind, all scan flops in the chains with SE on scan_en
   GATES PASS: 19 gates on scan_en, 2880 registers behind, all scan flops in the chains with SE on scan_en
   SPARES PASS: 28 clusters of 13 cells and spare_tile_gate, 366 cells, all fixed, inputs tied, outputs open, 28 flops chained behind the closed gate
   SPARES PASS: 37 clusters of 13 cells and spare_top_gate, 483 cells, all fixed, inputs tied, outputs open, 37 flops chained behind the closed gate
   XCHECK PASS
   PASS  register file area share   1253.7 of 5149.2 um2 under u_pixel_rf: 24.3% (limit under 50%)
   PASS  channels between tiles     9.840 to 9.840 um (limit 10 um), rows north to south, columns west to east

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        213.4       0.0      5.6       0.0  met
   func   SS         31.6       0.0     20.3       0.0  met
   shift  FF       1573.1       0.0      5.8       0.0  met
   shift  SS       1242.4       0.0     20.3       0.0  met
   PASS  flat timing
   FF  clk skew   53.3 ps (limit 100): top 4930 registers late 265.3 to 306.1 ps, tile 98720 registers late 266.4 to 318.5 ps; met
   SS  clk skew   80.9 ps (limit 100): top 4930 registers late 426.7 to 507.6 ps, tile 98720 registers late 437.0 to 502.2 ps; met

   PASS  SS  isp_bus_in*            input  setup    -76.9 ps at isp_bus_in[146]    budget    550 ps  slack    +24.9 ps
   PASS  FF  isp_bus_in*            input  hold     190.1 ps at isp_bus_in[102]    budget      0 ps  slack    +37.8 ps
   PASS  FF  pixel_*                output earliest clock to output    309.8 ps at pixel_tdata[222]   budget      0 ps  slack     +9.7 ps
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff

Flat timing reads differently from signoff-06 (+27.4 ps at SS, +9.4 ps hold
at FF, skew 81.6 and 49.4 ps), on the same layouts. The flat sessions of
signoff-06 ran before that build's sign-off runs had written their outputs,
so they read the flow's final netlists with parasitics extracted by the check
itself. Here they ran after the sign-off runs, as ``make signoff`` orders
them, and read the sign-off command's netlists and its parasitics for each
corner. These are the release's figures. The thinnest flat hold is +5.6 ps at
FF in the functional mode.

Release bars
------------

``signoff run signoff/ptr_top.toml --release`` then ran in the same clone on
the same layouts, with the record judged, and passed in 54 min. At the
release the mutant and coverage bars rise, and the deck runs on more of the
die (422 of 2,107 windows):

.. code-block:: text

   lines     100 % (at least 90), 869 of 869 covered
   branches  99.403 % (at least 90), 333 of 335 covered; not rtl/ptr_splat_in.sv:107 (else), rtl/ptr_splat_in.sv:113 (else)
   all       100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3239 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two control survivors are 97 (the issue unit's ``splat_load`` stuck at 1
as the depth register's load condition, equivalent behind the issue gate) and
106 (``|bank_full`` stuck at 1 in the resolve unit's busy term, power only).

``signoff run signoff/ptr_tile.toml --release`` ran last, in the same clone,
and passed in 33 min. At the release the tile's mutants rest on the top bench
alone:

.. code-block:: text

   lines     100 % (at least 90), 415 of 415 covered
   branches  100 % (at least 90), 129 of 129 covered
   all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's survivors are 8 (a pass-through bit inverted in every tile, which
only the tile bench sees), 17 (an evaluator gate's enable stuck at 1, power
only) and 104 (the equivalent bank release condition). tb/README.rst lists the
survivors of both levels with their reasons.

CI
--

``bash .ci/run`` in a fresh clone of commit d6e36e5, with an empty HOME and
CI=true and nothing else running, ended with exit status 0 after 13 min 22 s.
It ran again the same way on commit 51b68a8, after the top floorplan's
prerequisite on the tile's views was added, and ended with exit status 0
after 13 min 22 s.

Figures against 2.0
-------------------

=====================================  ============  ============
figure                                 2.0           2.1
=====================================  ============  ============
tile power on the workload, TT         6.60 mW       6.30 mW
block power on the workload, TT        153.67 mW     148.95 mW
tile setup at SS, sign-off             +28.3 ps      +35.8 ps
tile hold at FF, sign-off              +7.8 ps       +8.1 ps
top setup at SS, sign-off              +19.4 ps      +50.6 ps
top hold at FF, sign-off               +25.3 ps      +7.8 ps
flat setup at SS, hold at FF           +18.8, +7.8   +31.6, +5.6
skew across tiles and top, SS / FF     77.2 / 48.2   80.9 / 53.3
bus entry hold at FF, hand-off check   +17.4 ps      +37.8 ps
tile hold buffers                      3,547         1,025
top placed cells (spares)              48,733        40,127 (483)
top global route overflow              8 tracks      1 track
=====================================  ============  ============

``make count-tile count-top`` on the clean clone's layouts, after the release
runs, gave the counts of base-01 exactly:

.. code-block:: text

   COUNT ptr_tile 6_final: placed 33675, hold 1025 (scan 130, data 894, both 1), logic 23017, registers 6353, ...
   COUNT ptr_top 6_final: placed 40127, hold 6855 (scan 265, data 6585, both 5), logic 14474, registers 5050, ...

Open
----

The top's global route still ends 1 track over before detailed routing
(``top_global_route`` in tb/pending, top-grt-04). The detailed router ends
with no violation, and DRC passes.
