tile-signoff-2: whole sign-off of the rebuilt tile
==================================================

The tile was rebuilt from a clean build folder at commit 7bc9dc2 (``make
final-tile views-tile THREADS=8``), after the saturation run of the testbench
had been strengthened. The stages reproduced the figures of tile-route-1, and
the whole sign-off run passed:

::

   signoff run signoff/ptr_tile.toml -j 6 --record
   SIGNOFF PASS ptr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run took 934 s on 6 cores, alongside a build of the top.

==============================  ===============================================================
figure                          signoff-tile-whole-3
==============================  ===============================================================
setup slack, SS                 +48.4 ps (``u_resolve.stage0_weight[5]`` to ``stage1_remainder[0][18]``)
hold slack                      +8.2 ps
power on the workload, TT       13.22 mW (13.38 mW before the testbench change)
static IR drop                  0.36% (2.51 mV on VSS) against 1.0%
DRC                             0 judged markers; 18,649 markers in 11 rules that stock blocks break
LVS                             0 shorts, 0 of 35,222 nets open, 0 of 536 port labels missing
equivalence                     6,353 of 6,353 registers and 182 of 182 outputs proved
coverage                        412 of 412 lines and 127 of 127 branches
mutants                         28 of 30 and 19 of 20 caught
==============================  ===============================================================

Three mutants survived, as before. An evaluator clock gate's enable stuck at 1
changes no port. One bus bit inverted inside the tile is inverted in all four
tiles of a column, so the inversions cancel at the top's pins. The third
inverts ``drain_last`` as the condition of the snapshot bank's release in
``ptr_resolve``; the copied bank number never changes in the cycle before
``drain_last``, so the mutant is equivalent (tb/README.rst).

A tile-level bench followed, run by the tile's configuration as an extra
bench. With it, ``signoff run signoff/ptr_tile.toml --only bench,mutants``
caught 29 of 30 and 19 of 20 mutants: the inverted bus bit is now caught, and
the other two survive.

The DRC deck ran on 36 of the die's 100 windows, as the command draws them.
