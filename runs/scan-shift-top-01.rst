scan-shift-top-01: scan shift through the top's own chains
==========================================================

The top has 84 scan chains at its ports. Chains 0 to 79 are the tiles' chains,
passed from the top's pins to the tile pins and back, and chains 80 to 83 are
the top's own flops. Until this run only the tile's chains were shifted
(``scan-shift-tile``), so the new ``scan-shift-top`` target shifts chains 80 to
83 through the routed top netlist and checks the path of every tile chain. It
is now part of ``make checks``, so ``make signoff`` runs it.

The routed netlist runs with the cells' Liberty models and without timing, as
for the tile. Every instance of ``ptr_tile`` is replaced by a stub in which
chain k is a register of k + 1 stages on the clock that the tile's chain record
gives (``ring_clk`` for chain 4, else ``clk``). A stub stage takes its input only
while the instance's ``scan_en`` pin is high, and every other tile output is x.
The four memories are stubs whose outputs are x, written from the kit's LEF.
The bench drives ``scan_in[5*t + k]`` with a pattern of its own and checks both
sides of the path.

- The first stage of chain k in tile t must hold the bit just shifted in, which
  proves the input side (tile t is ``g_row[t / 4].g_col[t % 4]``).
- ``scan_out[5*t + k]`` must show the pattern k + 1 shifts later, which proves
  the return side.

The top has no clock gate cells, and the reset synchronizers are scan flops of
chains 82 and 83, so ``rst_n`` and ``ring_rst_n`` are simply held high. Both
clocks run at 100 MHz with ``scan_en`` high.

Both targets ran on the routed databases of signoff-02 (commit 7a5087e), from a
frozen copy of its build folders (``SNAP``), with the scripts of commit 6919d0a
and this run's changes not yet committed (``6919d0a+``). ``make -n`` showed that
neither target starts a stage of the flow.

::

   make scan-shift-top TILE_BUILD=$SNAP/ptr_tile TOP_BUILD=$SNAP/ptr_top CHECKS=build/scan-top-dev THREADS=3
   make fault-scan-shift-top TILE_BUILD=$SNAP/ptr_tile TOP_BUILD=$SNAP/ptr_top CHECKS=build/scan-top-dev THREADS=3

Results
-------

====================  ========  =============  ==============  ===========
chain                 clock     flops          shifts          mismatches
====================  ========  =============  ==============  ===========
80                    clk       1,629          1,725           0
81                    clk       1,630          1,726           0
82                    clk       1,630          1,726           0
83                    ring_clk  161            257             0
0 to 79 (tile stubs)  both      1 to 5 stages  97 to 101 each  0 on all 80
====================  ========  =============  ==============  ===========

::

   chain 83 on ring_clk: 161 flops, 257 shifts, 0 mismatches at scan_out
   chain 80 on clk: 1629 flops, 1725 shifts, 0 mismatches at scan_out
   chain 81 on clk: 1630 flops, 1726 shifts, 0 mismatches at scan_out
   chain 82 on clk: 1630 flops, 1726 shifts, 0 mismatches at scan_out
   SCAN PASS: 4 chains, 5050 flops, 80 tile chains connected

Every one of the top's 5,050 scan flops is in the chain record, and each was
compared over 32 shifts. Each target takes about 6 s of wall time (bench, cell
models and simulation), at most 0.6 GB.

The fault target copies the netlist with two planted faults and must fail on
both. The scan inputs of flops 100 and 700 of chain 81 are exchanged, which cuts
600 flops out of it. Chain 2 of tile 0 is crossed with chain 2 of tile 5 at both
pins, so every bit returns to its own ``scan_out`` and only the stubs' first
stages can show it.

.. code-block:: text

   chain 81: scan inputs of u_setup.s6_valid$_DFF_P_ (_00714_) and u_setup.fifo_data[768]$_DFFE_PP_ (_01789_) exchanged in .../swapped.v
   scan_in[2] (net5134, net641) and scan_out[2] (net1670, net1667) of g_row[0].g_col[0].u_tile and g_row[1].g_col[1].u_tile exchanged in .../ptr_top.v
   ERROR: .../scan_shift_tb.sv:57: chain 2: g_row[0].g_col[0].u_tile scan_in[2] took 0 at shift 2, expected 1
   ERROR: .../scan_shift_tb.sv:57: chain 27: g_row[1].g_col[1].u_tile scan_in[2] took 1 at shift 2, expected 0
   ERROR: .../scan_shift_tb.sv:57: chain 81: scan_out is 0 after 1030 shifts, before the chain's 1630 flops are filled
   ERROR: .../scan_shift_tb.sv:57: chain 81 position 117 (u_collect.low_q[6]$_DFFE_PP_) holds x after 1630 shifts, expected 1
   chain 81 on clk: 1630 flops, 1726 shifts, 652 mismatches at scan_out
   SCAN FAIL: 33961 errors

In one further run by hand, outside make, the ``scan_out`` pins alone of tiles 8
and 9 were exchanged. The return side check then failed on all ten of their
chains (``chain 40: scan_out is 1 after 2 shifts, expected 0 from
g_row[2].g_col[0].u_tile scan_out[0]``).

``scan-shift-tile`` wrote the same bench as before, byte for byte, and passed
again on the same tile (5 chains, 6,353 flops). ``make -n`` gave the same
commands for it and for its fault target as before the change.

Not checked
-----------

- The tiles' own flops are not in this check. ``scan-shift-tile`` shifts them
  in the tile netlist, once for all 16 instances.
- The simulation has no cell delays, so shift timing rests on the shift mode
  timing of sign-off and of ``flat-timing``.
- Only shift is simulated. Capture, the memories' contents and the effect of the
  shifted reset synchronizers on the tiles are not.
- The stub's ``scan_en`` gating was not shown failing on a bad input.
