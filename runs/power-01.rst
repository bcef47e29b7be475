power-01: where the power of release 1.1 goes, and how often its clock gates open
=================================================================================

Release 1.1 signs off at 12.48 mW a tile (12.485 mW in the report) and
251.06 mW for the block on the sustained workload at TT. Release 2.0 must
reach at most 9.5 mW and 205 mW by gating the clocks of register banks that
hold. Before any RTL change we split the 1.1 figures by group and by unit,
counted the registers behind every clock gate, and measured how often each
gate is open and how often each bank that the plan would gate actually loads.

What was read and run
---------------------

- The sign-off runs of ``ptr_tile_eco1`` and ``ptr_top_eco1`` from signoff-04
  (commit d180a68), kept in the build folder of that rebuild (``REL`` below):
  ``report.json``, ``power/instances.tsv``, ``power/clocks.log`` and
  ``power/power.tcl`` of each. The workload activity of both runs comes from
  the top testbench with the routed tile netlist in all 16 places, sampled in
  tile (0, 0), over 11,221.5 ns at 1 ns (``+test=workload``).
- The routed netlists of the 1.1 tile and top (``REL/eco1/ptr_tile/6_final.v``
  and ``REL/eco1/ptr_top/6_final.v``), for the flops on each clock branch.
- The RTL of commit 27c481d, whose function equals 1.1, in a snapshot
  ``SRC`` made with ``git archive 27c481d rtl tb tests model designs``. The
  working tree was not used for these figures, because its RTL is being changed
  for 2.0.

The scripts of this record are ``scripts/power_by_unit.py``,
``scripts/gate_activity.py``, ``scripts/power.mk`` and
``tb/ptr_gate_activity.sv``, written on top of commit ac92dba and committed
with this record in 6fae2cd. They ran as follows, with ``power.mk`` included by
``--eval`` until the Makefile includes it, and ``OUT`` a build folder of our
own::

   make gate-activity GATE_ACTIVITY_SOURCE=$SRC GATE_ACTIVITY_OUT=$OUT/gate-activity-1.1 THREADS=4
   make clock-branches CLOCK_BRANCH_NETLIST=REL/eco1/ptr_tile/6_final.v \
       CLOCK_BRANCH_POWER=REL/signoff/ptr_tile_eco1 CLOCK_BRANCH_OUT=$OUT/clock-branches-tile
   make clock-branches CLOCK_BRANCH_NETLIST=REL/eco1/ptr_top/6_final.v \
       CLOCK_BRANCH_POWER=REL/signoff/ptr_top_eco1 CLOCK_BRANCH_OUT=$OUT/clock-branches-top
   make power-by-unit POWER_RUN=REL/signoff/ptr_tile_eco1 POWER_OUT=$OUT/power-by-unit
   make power-by-unit POWER_RUN=REL/signoff/ptr_top_eco1 POWER_OUT=$OUT/power-by-unit

``gate-activity`` builds the top testbench from ``tb/bench.f`` with Verilator
(4 threads), adds ``tb/ptr_gate_activity.sv`` and runs
``+test=workload +period_ns=1`` in ``SRC``. The build took 59 s and the run
0.5 s. The run ended as the sign-off's activity run did::

   workload: 2182 input beats, 30 bins, 0 ring words
   splat beats waited 7513 cycles, pixel beats 0 (longest 0), run ended at 11222 ns with 0 errors
   BENCH PASS
   CORE ptr_top_tb.dut cycles 11034

Power by group
--------------

The groups are those of the sign-off's power check. It counts a cell as
``sequential`` when the timer lists it as a register and as ``clock`` when an
output carries a clock, which puts the four clock gates of the tile in the
clock group.

==============  ===============  ===============
group           tile, mW         top, mW
==============  ===============  ===============
total           12.485           251.058
internal        8.657            19.522
switching       3.764            5.204
leakage         0.063            0.579
clock           2.807            3.330
sequential      6.996            6.211
combinational   2.682            4.409
macro           0                237.109
==============  ===============  ===============

The top's instance table lists each of the 16 tiles with 0 W, because the
tile's Liberty view carries no power data. The power check then adds the
tile's own sign-off figure (12.485 mW, from ``REL/signoff/ptr_tile_eco1``) to
each tile instance, and adds the limits' ``power.macro_mw`` (6 mW for each
256x128 memory and 7 mW for each 64x256 memory) to the memories on top of
their Liberty power. All of it lands in the macro group. Internal, switching
and leakage power therefore sum the table alone (25.305 mW), not the 251.06 mW.
The top's own share is 251.058 - 16 x 12.485 = 51.305 mW:

=============================================  ==========
part of the top                                mW
=============================================  ==========
standard cells of the top                      13.949
memories, Liberty views                        11.356
memories, ``power.macro_mw`` of the limits     26.000
=============================================  ==========

The top's own logic is therefore 13.9 mW, a little below the plan's 15 to
20 mW. The memory figures are typical-only views and configured values, so
they are estimates.

Power by unit
-------------

``power_by_unit.py`` sums the instance table by the first level of hierarchy.
Synthesis keeps only ``u_pixel_rf`` as a module and flattens the rest, so the
flops of the other units keep their names and their logic does not. That
logic is the row "other cells of the level", together with the tie cells and
the nine ECO cells. Flops and clock gates count as sequential.

======================================  ======  =====  ==========  =========  =========
tile unit or cells of the tile          cells   seq.   seq. mW     other mW   total mW
======================================  ======  =====  ==========  =========  =========
clock tree (buffers on clock nets)      255     0      0           2.758      2.758
``u_pixel_rf``                          8,365   1,232  1.330       1.130      2.459
``u_resolve``                           2,183   2,183  2.287       0          2.287
``u_queue``                             1,018   1,018  1.115       0          1.115
other cells of the level                15,380  0      0           0.679      0.679
``u_cover``                             461     461    0.572       0          0.572
repair and hold buffers                 2,567   0      0           0.505      0.505
port buffers                            532     0      0           0.368      0.368
``u_feedthrough``                       130     130    0.328       0          0.328
``g_evaluator[0].u_evaluator``          262     261    0.315       0          0.315
``g_evaluator[1].u_evaluator``          262     261    0.314       0          0.314
``g_evaluator[2].u_evaluator``          263     261    0.311       0          0.311
pin registers                           193     193    0.267       0          0.267
``u_issue``                             145     145    0.180       0          0.180
``u_ring_node``                         211     211    0.014       0          0.014
``u_tile_gate``                         1       1      0.011       0          0.011
fillers, taps and decaps                34,313  0      0           0          0
total                                   66,540  6,357  7.045       5.440      12.485
======================================  ======  =====  ==========  =========  =========

======================================  =======  =====  ==========  =========  ==========
top unit or cells of the top            cells    seq.   seq. mW     other mW   total mW
======================================  =======  =====  ==========  =========  ==========
16 tiles, each at its own run's figure  16       0      0           0          199.753
memories, ``power.macro_mw``            0        0      0           0          26.000
memories, Liberty (2 x 256x128)         2        0      0           0          5.698
memories, Liberty (2 x 64x256)          2        0      0           0          5.658
clock tree (buffers on clock nets)      329      0      0           3.330      3.330
``u_setup``                             2,315    2,315  2.918       0          2.918
repair and hold buffers                 18,924   0      0           2.886      2.886
``u_pixel_out``                         1,050    1,050  1.229       0          1.229
port buffers                            1,645    0      0           0.823      0.823
``u_collect``                           665      665    0.788       0          0.788
``u_broadcast``                         491      491    0.759       0          0.759
other cells of the level                15,258   0      0           0.699      0.699
``u_splat_in``                          352      352    0.487       0          0.487
``u_hold_control``                      13       13     0.016       0          0.016
``u_ring_top``                          158      158    0.010       0          0.010
reset synchronizers and pin registers   6        6      0.004       0          0.004
fillers, taps and decaps                122,326  0      0           0          0
total                                   163,552  5,050  6.211       7.739      251.058
======================================  =======  =====  ==========  =========  ==========

In the tile, flops and the clock tree take 9.8 of the 12.5 mW. A flop that
holds its value is not cheap: the snapshot bank flops, which load once in two
bins, draw 1.035 uW each, and ``write_bank`` and ``read_bank`` of the resolve
unit 1.03 uW. That is 1.15 fJ for each edge of the tile clock, which the
tile gate passes at 0.893 GHz over the run.

Existing clock gates
--------------------

``gate_activity.py registers`` follows each clock port and each clock gate's
output through clock buffers and inverters to the flop clock pins of the
routed netlist. Every one of the tile's 6,353 flops lies on one branch, and
no clock net reaches any other pin. The power columns sum the instance table
over the branch's flops and over its buffers.

=============================================  =====  ========  ========  ========  ==============================================
branch of the tile                             flops  buffers   flops mW  tree mW   flops by unit
=============================================  =====  ========  ========  ========  ==============================================
``clk``, ungated                               320    28        0.591     0.258     pin registers 190, ``u_feedthrough`` 130
``ring_clk``                                   211    9         0.014     0.006     ``u_ring_node`` 211
``u_tile_gate``                                5,042  191       5.487     2.202     ``u_resolve`` 2,183, ``u_pixel_rf`` 1,232,
                                                                                    ``u_queue`` 1,018, ``u_cover`` 461,
                                                                                    ``u_issue`` 145, ``marker_delay`` 3
``g_evaluator[0].u_evaluator.u_clock_gate``    260    9         0.302     0.104     its evaluator
``g_evaluator[1].u_evaluator.u_clock_gate``    260    9         0.302     0.095     its evaluator
``g_evaluator[2].u_evaluator.u_clock_gate``    260    9         0.299     0.093     its evaluator
=============================================  =====  ========  ========  ========  ==============================================

In the top all 4,889 flops of the core clock lie on the one ungated branch
(6.200 mW of flops, 3.304 mW of tree, which also drives the clock pins of the
16 tiles and 4 memories), and 161 flops on ``ring_clk``.

``tb/ptr_gate_activity.sv`` is bound into every ``ptr_clock_gate``. From the
first core clock edge after the top's ``rst_n`` rises, it counts the edges at
the gate's clock input and those at which ``enable || test_enable`` is high,
and prints one line for each gate at the end::

   GATE ptr_top_tb.dut.g_row[0].g_col[0].u_tile.u_tile_gate open 9830 of 11034 cycles 89.09%
   GATE ptr_top_tb.dut.g_row[0].g_col[0].u_tile.g_evaluator[0].u_evaluator.u_clock_gate open 8188 of 11034 cycles 74.21%

All 64 gates of 1.1 sit on the ungated clock, so each line's cycle count is
the 11,034 core cycles after reset.

============================  =====  ===========  ================  ===============
gate                          flops  tile (0, 0)  mean of 16 tiles  range
============================  =====  ===========  ================  ===============
``u_tile_gate``               5,042  89.09%       89.10%            89.09 to 89.12%
evaluator 0 gate              260    74.21%       74.32%            73.71 to 75.28%
evaluator 1 gate              260    73.66%       73.80%            73.23 to 74.71%
evaluator 2 gate              260    73.24%       73.46%            72.93 to 74.32%
============================  =====  ===========  ================  ===============

On this workload the tile gate closes only in the 11% of cycles when a tile
has nothing in flight, so it gives little. The splat input waits in 7,513 of
the 11,034 cycles while the tiles work through their splats.

Banks that the plan gates
-------------------------

A second counter in the same file is bound into ``ptr_resolve``,
``ptr_pixel_rf``, ``ptr_tile_queue``, ``ptr_cover``, ``ptr_issue``,
``ptr_splat_in``, ``ptr_setup`` and ``ptr_broadcast``. Its ports read each
bank's load condition from the unit's own signals, and it counts the unit
clock's edges at which the bank loads. For the register file it also counts
the planned gate's enable, the OR of the entry's registered selects, which is
higher than the load by the updates that the depth window rejects. Shares are
of the 11,034 core cycles. The flop counts are those of the RTL and match the
netlist, except for ``s4`` of ``ptr_setup``, where synthesis left 252 of 262.

==============================================  =====  =======  ===============  ==============
bank                                            banks  flops    load share       planned enable
==============================================  =====  =======  ===============  ==============
snapshot banks (``u_resolve``)                  2      1,952    0.14%            same
register file data (``u_pixel_rf``)             16     1,216    11.82%           12.00%
queue storage entries (``u_queue``)             5      840      2.51%            same
queue head (``u_queue``)                        1      168      19.14%           same
cover stage 1 (``u_cover``)                     1      172      19.14%           same
cover stage 2 (``u_cover``)                     1      287      19.14%           same
issue splat register (``u_issue``)              1      128      19.14%           same
tile, all of the above                          27     4,763
beat and skid registers (``u_splat_in``)        2      258      31.87%           same
setup stages s0 to s6 (``u_setup``)             7      943      18.86 to 19.58%  same
setup FIFO entries (``u_setup``)                8      1,336    2.36%            same
broadcast data, two copies (``u_broadcast``)    2      334      19.14%           same
top, all of the above                           19     2,871
==============================================  =====  =======  ===============  ==============

Tile figures are those of tile (0, 0), whose activity the sign-off's power
used. Across the 16 tiles they differ by at most 0.3 of a percentage point.
The tile's units see 2,112 words, splats and bin-end markers, in 11,034
cycles, so every stage that loads once a word loads in 19.14% of cycles. A
full-coverage splat holds the issue stage for six cycles.

We also counted registers of the top that no gate of the plan covers: the
tile return registers of ``u_collect`` (256 flops, 8.99%), its ``low_q`` and
``high_q`` (384 flops, 4.50%), and in ``u_pixel_out`` the three FIFO entries
(771 flops, 3.00% each) and ``pixel_tdata`` (256 flops, 8.99%).

Estimate of the saving
----------------------

This is an estimate from the measured shares and the 1.1 power table, not a
power run of gated RTL. For a bank of N flops we take the saving as::

   N x E x (edges now - edges after) / 11,221.5 ns

where the edges are counted over the sign-off's whole workload. Now, the
tile's banks see the tile clock's 10,018 edges (9,830 open edges after reset
and 188 edges in reset, when every gate is held open by its reset term) and
the top's banks all 11,222 core edges. After gating, a bank sees its enabled
edges plus the same 188. E is the energy of one clock edge at one flop. Its
low end is the flop alone, 1.15 fJ in the tile and 1.16 fJ in the top, from
flops that hold (above, and the pixel output FIFO's flops at 1.16 uW on the
ungated clock). Its high end adds the leaf buffers of the clock tree, 0.44 fJ
a flop on the tile gate's branch (1.965 mW of leaf buffers over 5,042 flops)
and 0.54 fJ on the top's core clock (2.651 mW over 4,889 flops and 20 macro
clock pins). Each new gate is charged 12 uW, about what each of the four
ICGx8DC cells of the tile draws now with its output net.

==============================  ===========  =============
bank                            flops        saving, mW
==============================  ===========  =============
snapshot banks                  1,952        1.96 to 2.72
register file data              1,216        1.06 to 1.47
queue storage entries           840          0.82 to 1.14
queue head, cover, issue        755          0.60 to 0.83
27 new gates                                 -0.32
tile, net                       4,763        4.12 to 5.82
beat and skid registers         258          0.20 to 0.29
setup stages                    943          0.87 to 1.28
setup FIFO entries              1,336        1.49 to 2.18
broadcast data                  334          0.31 to 0.45
19 new gates                                 -0.23
top, net                        2,871        2.64 to 3.97
==============================  ===========  =============

=====================  =========  =================  ========
figure                 1.1        2.0, estimate      goal
=====================  =========  =================  ========
tile                   12.48 mW   6.7 to 8.4 mW      9.5 mW
top's own share        51.31 mW   47.3 to 48.7 mW
block                  251.06 mW  154 to 182 mW      205 mW
=====================  =========  =================  ========

Both goals are met at either end of the estimate, with 1.1 to 2.8 mW to
spare a tile. The snapshot banks alone give more than 40% of the tile's
saving. The plan's estimate in its release 2.0 section, 8.6 to 9.2 mW a tile,
rests on 0.8 to 1.0 fJ for a flop's clock, which is below the 1.15 fJ
measured here. Gating the collect and pixel output registers as well would
save another 1.8 to 2.6 mW in the top, which the goals do not need.

Checks on bad input
-------------------

Each script was run once on a bad input and failed with exit status 1:

- ``power_by_unit.py`` on a folder that does not exist:
  ``FAIL  build/.../no-such-run is not a folder``
- on a copy of the tile run whose ``report.json`` lacks ``clock_power_mw``:
  ``FAIL  .../report.json has no power figures for clock; the power check did not finish``
- on a copy of the top run without the tile's run beside it:
  ``FAIL  cannot read .../ptr_tile_eco1/report.json: No such file or directory``
- ``make fault-power-by-unit``, a copy of the tile run with the last field of
  line 1,000 of the table removed:
  ``FAIL  .../instances.tsv line 1000 does not parse: 'FILLER_108_889 FILLERxp5_ASAP7_75t_L 0.0 0.0 0.0'``
- ``make fault-gate-activity``, the workload log without its ``CORE`` line:
  ``FAIL  .../sim.log has no CORE line with a cycle count, so the run never left reset or was not bound``

``power_by_unit.py`` also fails when the units do not add up to the report's
total or its macro group. ``gate_activity.py`` fails without ``BENCH PASS`` or
without any ``GATE`` line, and the register count fails when a flop lies on no
branch or a clock net reaches any other pin. All of these passed on the
inputs above.

The counters are written against signals that the plan keeps, and a new
``ptr_clock_gate`` gets its ``GATE`` line without any change. The same target
built and ran on the uncommitted 2.0 RTL of the working tree, and printed a
line for each of its new gates. Those figures belong to the 2.0 record. For a
gate that sits behind another gate, the line's cycle count is the edges at
its own clock input, not the core cycles.

What was not measured
---------------------

- No gated RTL was synthesized, placed or run through the power check. The
  saving above is an estimate, and the new clock tree, the gates' enable
  logic and the hold buffers of 2.0 will move it.
- The activity is the sign-off's, from a run without cell delays, so glitch
  power is left out in 1.1 and in the estimate alike.
- Only the workload was counted, only in the top testbench, and only at TT.
  The counters need the top, because the reference clock is bound into
  ``ptr_top``. The tile testbench was not run with them.
- The combinational logic of the flattened units has no unit name, so the
  unit rows of the tile other than ``u_pixel_rf`` hold only their flops.
- The memories' power is the typical-only views' and the configured figure,
  so every top figure above is an estimate.
