release-05: release 2.2 from a clean clone
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 9014cf0, with the
locked limits beside it. It rebuilt release 2.1 at both levels from RTL to
GDS with their views, ran the sign-off command at the tile and the top, the
own checks and the hand-off check, and then made ECO 2 on the routed 2.1 tile,
merged the top again, and ran the sign-off command on both ECO configurations,
the own checks on the ECO layouts and the 2.2 hand-off check. It ended with
exit status 0 after 3 h 35 min 37 s. The 2.1 part took 1 h 50 min, the ECO
stage and the top's merge 2 min, the ECO tile's sign-off 34 min, the ECO top's
63 min, and the ECO's own checks and hand-off check 6 min.

Two other jobs ran beside it. The own checks and the hand-off check of ECO 2
ran in the working build during the clone's synthesis and placement (5 min)
and passed with the figures below. The release run of the ECO tile started as
the ECO top's sign-off ended, beside the clone's last 6 min of own checks.

Sign-off
--------

All four configurations passed with lock, goals and record judged. The 2.1
figures equal release-04, and the ECO 2 figures equal signoff-07, to the last
digit. The ECO tile's DEF, GDS, netlist and SPEF have the same SHA-256 as
those of the working build.

.. code-block:: text

   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  frozen       7 of 7 items passed, 252 s
   PASS  equiv        5 of 5 items passed, 276 s
   PASS  drc          3 of 3 items passed, 644 s
   PASS  ir           2 of 2 items passed, 2075 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 4, with no bound
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29823 ... cell_area_um2=5149.2 wire_length_um=2.0531e+05 power_mw=6.2976
            setup_slack_ns=0.035859 hold_slack_ns=0.007554 ...
   SIGNOFF PASS ptr_tile_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       27 of 27 items passed, 457 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  lvs          7 of 7 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 3787 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
           note: nets_rerouted = 0, with no bound
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=19624 die_area_um2=2.031e+05 ... power_mw=148.96 period_ns=1
            setup_slack_ns=0.050591 hold_slack_ns=0.007774 ...
   SIGNOFF PASS ptr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The tile's ``synth_cells`` is the netlist that the command synthesizes from
the patched RTL as the reference of the equivalence proof. The layout keeps
2.1's 33,675 placed cells.

Own checks and hand-off
-----------------------

On the 2.1 layouts the own checks and the hand-off check gave release-04's
lines. On the ECO 2 layouts (``make eco2-checks eco2-handoff``):

.. code-block:: text

   cells: 67164 before, 67164 after, 0 differ
   nets: 4 routed again, 4 of the edit list, 0 outside it
   ECO NETS PASS
   SCAN PASS: 5 chains, 6381 flops
   SCAN PASS: 4 chains, 5087 flops, 80 tile chains connected
   GATES PASS: 32 gates on scan_en, 5850 registers behind, all scan flops in the chains with SE on scan_en
   GATES PASS: 19 gates on scan_en, 2880 registers behind, all scan flops in the chains with SE on scan_en
   SPARES PASS: 28 clusters of 13 cells and spare_tile_gate, 366 cells, all fixed, 1 used as the edit
                list gives, the others with inputs tied and outputs open, 28 flops chained behind the
                closed gate, 0 freed cells open
   SPARES PASS: 37 clusters of 13 cells and spare_top_gate, 483 cells, all fixed, inputs tied, outputs open,
                37 flops chained behind the closed gate
   XCHECK PASS
   PASS  register file area share   1253.7 of 5149.2 um2 under u_pixel_rf: 24.3% (limit under 50%)
   PASS  SLVT share of all cells    20862 of 578927 cells in the top and 16 tiles of 33675: 3.6% (limit 32%)
   PASS  channels between tiles     9.840 to 9.840 um (limit 10 um), rows north to south, columns west to east

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        214.4       0.0      6.6       0.0  met
   func   SS         32.5       0.0     20.3       0.0  met
   shift  FF       1573.1       0.0      5.6       0.0  met
   shift  SS       1242.4       0.0     20.3       0.0  met
   PASS  flat timing
   FF  clk skew   53.3 ps (limit 100): top 4930 registers late 265.3 to 306.1 ps, tile 98720 registers late 266.4 to 318.5 ps; met
   SS  clk skew   80.9 ps (limit 100): top 4930 registers late 426.7 to 507.6 ps, tile 98720 registers late 437.0 to 502.2 ps; met
   PASS  FF  isp_bus_in*            input  hold     190.1 ps at isp_bus_in[102]    budget      0 ps  slack    +37.8 ps
   PASS  FF  pixel_*                output earliest clock to output    309.8 ps at pixel_tdata[222]   budget      0 ps  slack     +9.7 ps
   PASS  hand-off in build/handoff-eco2

The fault twins ran with them: the cone finder, asked for a rule that the
netlist does not compute, stopped with no edit, and the spare check, given an
edit list without the used tie cell, failed with ``SPARES FAIL: 1 fault``.

Flat timing on the 2.2 layouts reads +0.9 ps setup at SS and +1.0 ps hold at FF
in the functional mode against 2.1 (+31.6 and +5.6 ps), and 0.2 ps less hold in
the shift mode (5.8 to 5.6 ps), which is now the thinnest flat figure. The
skew and the port figures did not move.

Release bars
------------

``signoff run signoff/ptr_tile_eco2.toml --release`` then ran in the same
clone on the same layouts, with its own ``--out`` so that the sign-off outputs
that the flat timing reads stayed in place. It passed in 33 min. At the
release the tile's mutants rest on the top bench alone:

.. code-block:: text

   lines     100 % (at least 90), 415 of 415 covered
   branches  100 % (at least 90), 129 of 129 covered
   all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   SIGNOFF PASS ptr_tile_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The tile's survivors are 8 (a pass-through bit inverted in every tile, which
only the tile bench sees), 18 (evaluator 1's clock gate enable stuck at 1,
power only) and 104 (the equivalent bank release condition). The draw is
taken on the netlist synthesized from the patched RTL, so the numbers moved:
2.1's survivor 17 is the same mutant of evaluator 1's gate.

``signoff run signoff/ptr_top_eco2.toml --release`` ran last, in the same
clone, and passed in 62 min, most of it in the DRC deck (3,721 s):

.. code-block:: text

   lines     100 % (at least 90), 869 of 869 covered
   branches  99.403 % (at least 90), 333 of 335 covered; not ptr_splat_in.sv:107 (else), ptr_splat_in.sv:113 (else)
   all       100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3721 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The top's survivors are 2.1's: 97 (the issue unit's ``splat_load`` stuck at 1
as the depth register's load condition, equivalent behind the issue gate) and
106 (``|bank_full`` stuck at 1 in the resolve unit's busy term, power only).
tb/README.rst lists the survivors of both levels with their reasons.

Figures against 2.1
-------------------

=====================================  ============  ============
figure                                 2.1           2.2
=====================================  ============  ============
tile power on the workload, TT         6.2975 mW     6.2976 mW
block power on the workload, TT        148.955 mW    148.96 mW
tile setup at SS, sign-off             +35.8 ps      +35.9 ps
tile hold at FF, sign-off              +8.1 ps       +7.6 ps
top setup at SS, sign-off              +50.6 ps      +50.6 ps
top hold at FF, sign-off               +7.8 ps       +7.8 ps
flat setup at SS, hold at FF           +31.6, +5.6   +32.5, +5.6
skew across tiles and top, SS / FF     80.9 / 53.3   80.9 / 53.3
bus entry hold at FF, hand-off check   +37.8 ps      +37.8 ps
=====================================  ============  ============

The tile's hold moved by 0.6 ps on the same path, through the reference
register of its input budget alone (eco2-tile-01).

Not run: a CI dry run of 9014cf0 alone. CI on the landing of 9014cf0 passed in
1,185 s.
