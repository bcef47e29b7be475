release-06: release 2.3 from a clean clone
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 15f6562, with the
locked limits beside it, alone on the machine. It built both levels from RTL
to GDS with their views, ran the sign-off command at the tile and then at the
top, the own checks and the hand-off check, and ended with exit status 0
after 45 min 1 s. The tile's and the top's DEF, netlist and the top's SPEF
have the same SHA-256 as those of the working build, whose layout pictures
are in doc/images.

Sign-off
--------

Both levels passed with lock, goals and record judged. The record check read
the figures written from the working build (commit 15f6562), 19 of 19 at
each level.

.. code-block:: text

   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ptr_tile  ir drop/VDD 0.42429 % (at most 1), ir drop/VSS 0.37829 % (at most 1)
   ptr_top   ir drop/VDD 0.93843 % (at most 2), ir drop/VSS 1.5774 % (at most 2)
   ptr_top   mutants all 30 of 30 caught, control 19 of 20 caught (survivor 107)
   ptr_tile  mutants all 29 of 30 caught, control 19 of 20 caught (survivors 18 and 104)

Own checks and hand-off
-----------------------

.. code-block:: text

   SCAN PASS: 5 chains, 6381 flops
   SCAN PASS: 4 chains, 5161 flops, 80 tile chains connected
   GATES PASS: 32 gates on scan_en, 5850 registers behind, all scan flops in the chains with SE on scan_en
   GATES PASS: 19 gates on scan_en, 2880 registers behind, all scan flops in the chains with SE on scan_en
   SPARES PASS: 28 clusters of 13 cells and spare_tile_gate, 366 cells, ... 28 flops chained behind the closed gate
   SPARES PASS: 37 clusters of 13 cells and spare_top_gate, 483 cells, ... 37 flops chained behind the closed gate
   XCHECK PASS
   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        236.1       0.0      9.0       0.0  met
   func   SS         17.0       0.0     19.9       0.0  met
   shift  FF       1496.4       0.0      9.0       0.0  met
   shift  SS       1086.2       0.0     19.9       0.0  met
   FF  clk skew   38.5 ps (limit 100)
   SS  clk skew   71.6 ps (limit 100)
   PASS  FF  pixel_*  output earliest clock to output  320.5 ps at pixel_tdata[153]  budget 0 ps  slack +25.4 ps
   PASS  FF  isp_bus_in*  input hold  193.6 ps at isp_bus_in[321]  budget 0 ps  slack +35.3 ps
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff

Figures, 2.3 against 2.2
------------------------

==================================  ==================  ==================
figure                              2.2 (release-05)    2.3
==================================  ==================  ==================
tile setup at SS / hold at FF       +35.9 / +7.6 ps     +26.1 / +9.5 ps
top setup at SS / hold at FF        +50.6 / +7.8 ps     +54.5 / +9.0 ps
flat setup at SS / hold at FF       +32.5 / +5.6 ps     +17.0 / +9.0 ps
skew, SS / FF                       80.9 / 53.3 ps      71.6 / 38.5 ps
power, tile / block                 6.2976 / 148.96 mW  6.3469 / 149.34 mW
IR, tile / top VSS                  0.33% / 1.58%       0.42% / 1.58%
synthesized cells, tile / top       29,976 / 19,624     29,823 / 20,082
placed cells, tile / top            33,675 / 40,127     33,520 / 39,945
tile hold buffers                   1,025               940
top global route overflow           1 (2.1)             11
==================================  ==================  ==================

The tile is laid out from the 2.2 RTL for the first time, so its figures move
with a new placement and are not those of the 2.1 layout that 2.2 kept. The
top carries the repairs and the counter samples (458 more synthesized cells)
and the ring_clk hold repair of top-hold-02.

Not run or not judged
---------------------

- The global route of the top ends 11 tracks over, which tb/pending lists.
- The SRAM views are typical-only, so their paths, power and IR drop are
  estimates.

Release bars
------------

``signoff run --release`` ran on both levels in the same clone after
``make signoff``, each with its own ``--out``, one after the other.

.. code-block:: text

   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (12 min 31 s)
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (25 min 0 s)

   ptr_top   mutants all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   ptr_top   mutants control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 2 set aside)
   ptr_top   coverage lines 100 %, 891 of 891; branches 100 %, 345 of 345
   ptr_tile  mutants all 93.333 % (at least 85), 28 of 30 caught, on the top bench alone
   ptr_tile  mutants control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

The survivors are the top's 107 and the tile's 8, 18 and 104, each listed in
tb/README.rst with the reason that no run catches it.

