release-03: release 2.0 with the tighter top tree, own checks and release bars
================================================================================

After signoff-05 the top's tree was bounded to 25 ps of skew and its hold
repaired to 35 ps (commit 02da606). The top was laid out again from its
floorplan in the working build, with the tile of power-02 unchanged, and
signed off with ``signoff run signoff/ptr_top.toml --record``, whose figures
were committed in 2f801a4:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1032 s
   SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=153.67 period_ns=1 setup_slack_ns=0.019402 hold_slack_ns=0.025276 ...

Own checks and hand-off
-----------------------

``make checks THREADS=4`` and ``make handoff-files check-handoff THREADS=4``
then ran on the same layouts and sign-off outputs, and both ended with exit
status 0:

.. code-block:: text

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        247.1       0.0      7.8       0.0  met
   func   SS         18.8       0.0     20.7       0.0  met
   shift  FF       1489.4       0.0      7.8       0.0  met
   shift  SS       1114.5       0.0     20.7       0.0  met
   PASS  flat timing
   FF  clk skew   48.2 ps (limit 100): ... met
   SS  clk skew   77.2 ps (limit 100): ... met
   GATES PASS: 31 gates on scan_en, 5822 registers behind, all scan flops in the chains with SE on scan_en
   GATES PASS: 18 gates on scan_en, 2843 registers behind, all scan flops in the chains with SE on scan_en
   SCAN PASS: 5 chains, 6353 flops
   SCAN PASS: 4 chains, 5050 flops, 80 tile chains connected
   XCHECK PASS
   PASS  FF  isp_bus_in*            input  hold                        221.9 ps at isp_bus_in[366]    budget      0 ps  slack    +17.4 ps
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff

==========================================  ============  ============
figure                                      signoff-05    release-03
==========================================  ============  ============
top setup at SS, sign-off                   +63.9 ps      +19.4 ps
top hold at FF, sign-off                    +13.3 ps      +25.3 ps
flat setup at SS                            +27.8 ps      +18.8 ps
flat hold at FF                             -12.7 ps      +7.8 ps
clock spread across levels, SS              89.3 ps       77.2 ps
clock spread across levels, FF              81.5 ps       48.2 ps
bus entry hold at FF, hand-off check        -3.9 ps       +17.4 ps
block power on the workload, TT             153.44 mW     153.67 mW
top cells placed                            42,544        48,733
top IR drop, VDD and VSS                    1.04%, 1.58%  0.95%, 1.58%
global route overflow                       15 tracks     8 tracks
==========================================  ============  ============

The top's setup margin fell to +19.4 ps on setup's multiplier stage
(``u_setup.s4_*``), which the tighter skew bound no longer lets the tree
borrow for. The 6,189 added cells came with the tighter tree and the larger
hold margin (where they sit was not counted), and the block's power rose by
0.23 mW.

Release bars
------------

``signoff run --release`` at the tile, on the tile of power-02 and with the
top's testbench alone, passed:

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The survivors are those of tb/README.rst: a bus bit inverted in every tile
(only the tile bench sees it), an evaluator gate's enable stuck at 1 and the
equivalent bank release condition. At the top the record run caught 30 of 30
and 18 of 20; its control survivors are 106 (``|bank_full`` stuck at 1 in the
resolve unit's busy, power only) and 97, the issue register's own load enable
stuck at 1. With the issue gate in front, that register is clocked only in
the cycles in which it loads, and during reset, so the mutant changes no
output. It was drawn in this run only, because the draw set mutant 97 aside in
the earlier runs.

Top release bars
----------------

``signoff run signoff/ptr_top.toml --release`` on the same layouts then
passed, with lock, levels and goals judged:

.. code-block:: text

   100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI
--

``bash .ci/run`` in a fresh clone of commit 2c753ff with an empty HOME and
CI=true ended with exit status 0 after 21 min 56 s, while the clean-clone
rebuild and the top's release run shared the machine. The placed tile's gate
check and its equivalence proof passed in it.

Clean-clone rebuild
-------------------

``make signoff THREADS=8`` in a fresh clone of commit 2f801a4 (38 min 42 s,
12.1 GB) built both levels, signed off the tile (SIGNOFF PASS with lock, goals
and record judged) and passed every own check and the hand-off check with the
figures above, but its top sign-off was killed by the kernel for want of
memory: the top's release run and the CI run were running beside it. The top's
sign-off was therefore run again, alone, in the same clone and build. Later
commits change only records, documents and the CI target list (the Makefile's
``ci`` line and the ``gates-placed-tile`` target), not what ``make signoff``
builds.

It passed, with the figures of the record run above:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 31 min 12 s alone. With this run every step of the clean-clone rebuild
has passed: both sign-offs, the own checks and the hand-off check.
