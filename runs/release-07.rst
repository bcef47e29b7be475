release-07: release 2.4 from a clean clone
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit a0a7616, with the
locked limits beside it. It built both levels from RTL to GDS with their
views, ran the sign-off command at the tile and then at the top, the own
checks and the hand-off check, and ended with exit status 0 after 49 min 30 s.
The tile's and the top's DEF, the top's netlist and SPEF have the same SHA-256
as those of the working build, whose layout pictures are in doc/images. The
tile's DEF is also that of release 2.3.

A first clean-clone run, of commit 68f7b2e, stopped after the top's structure,
equivalence and RTL checks failed on five buffer inputs that the broadcast
chain script had left undriven (top-grt-05). The tile passed in that run.

Sign-off
--------

Both levels passed with lock, goals and record judged. The record check read
the figures written from the working build, 19 of 19 at each level.

.. code-block:: text

   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ptr_tile  drop/VDD 0.42414 % (at most 1), drop/VSS 0.378 % (at most 1)
   ptr_top   drop/VDD 1.1581 % (at most 2), 8.11 mV at hold22049 (144.531, 1.89)
   ptr_top   drop/VSS 1.5813 % (at most 2), 11.1 mV at u_pixel_out.g_pixel[0].u_sram.u_macro (17.777, 24.24)

Own checks and hand-off
-----------------------

.. code-block:: text

   SCAN PASS: 5 chains, 6381 flops
   SCAN PASS: 4 chains, 5163 flops, 80 tile chains connected
   GATES PASS: 32 gates on scan_en, 5850 registers behind, all scan flops in the chains with SE on scan_en
   GATES PASS: 19 gates on scan_en, 2880 registers behind, all scan flops in the chains with SE on scan_en
   SPARES PASS: 28 clusters of 13 cells and spare_tile_gate, 366 cells, ... 28 flops chained behind the closed gate
   SPARES PASS: 37 clusters of 13 cells and spare_top_gate, 483 cells, ... 37 flops chained behind the closed gate
   XCHECK PASS
   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        214.0       0.0      9.3       0.0  met
   func   SS         17.0       0.0     29.1       0.0  met
   shift  FF       1338.8       0.0      9.3       0.0  met
   shift  SS        866.8       0.0     29.1       0.0  met
   FF  clk skew   48.5 ps (limit 100)
   SS  clk skew   55.2 ps (limit 100)
   PASS  FF  ring_in_*, ring_out_*  output earliest clock to output  253.3 ps at ring_out_data[6]  budget 0 ps  slack +27.7 ps
   PASS  FF  isp_bus_in*  input hold  194.6 ps at isp_bus_in[94]  budget 0 ps  slack +34.5 ps
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff

Figures, 2.4 against 2.3
------------------------

==================================  ==================  ==================
figure                              2.3 (release-06)    2.4
==================================  ==================  ==================
tile setup at SS / hold at FF       +26.1 / +9.5 ps     +26.1 / +9.5 ps
top setup at SS / hold at FF        +54.5 / +9.0 ps     +42.9 / +9.3 ps
flat setup at SS / hold at FF       +17.0 / +9.0 ps     +17.0 / +9.3 ps
skew, SS / FF                       71.6 / 38.5 ps      55.2 / 48.5 ps
power, tile / block                 6.3469 / 149.34 mW  6.3275 / 149.53 mW
IR, top VDD / VSS                   0.94% / 1.58%       1.16% / 1.58%
synthesized cells, top              20,082              20,213
placed cells, top                   39,945              40,514
top global route overflow           11                  4
==================================  ==================  ==================

The top's setup fell with the broadcast chains, which carry each broadcast bit
over four buffers and about 420 um (top-grt-05). Its worst VDD drop moved to a
hold buffer at the south die edge.

Not run or not judged
---------------------

- The top's global route ends 4 tracks over, which tb/pending lists.
- The SRAM views are typical-only, so their paths, power and IR drop are
  estimates.

Release bars
------------

``signoff run --release`` ran on both levels in the same clone after
``make signoff``, each with its own ``--out``, one after the other.

.. code-block:: text

   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (34 min 18 s)
   ptr_top   mutants all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   ptr_top   mutants control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 2 set aside)
   ptr_top   coverage lines 100 %, 895 of 895; branches 100 %, 345 of 345
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (18 min 2 s)
   ptr_tile  mutants all 93.333 % (at least 85), 28 of 30 caught, on the top bench alone
   ptr_tile  mutants control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   ptr_tile  coverage lines 100 %, 415 of 415; branches 100 %, 129 of 129

The survivors are the top's 107 and the tile's 8, 18 and 104, as in release
2.3.
tb/README.rst gives the reason that no run catches each.

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of commit a0a7616 with an empty HOME and
ended with exit status 0 after 15 min 48 s. The later commits change records
and documents only.

