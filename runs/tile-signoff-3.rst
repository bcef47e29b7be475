tile-signoff-3: divider quotient registers declared from bit 0
================================================================

The tile's sign-off configuration listed ``u_resolve.stage2_quotient*`` and
``u_resolve.stage3_quotient*`` under ``[[retimed]]``. Nothing retimes them.
The entry worked round the rtl check's numbering of their ``[8:4]`` and
``[8:1]`` ranges inside arrays of lanes (tile-signoff-1), and it took their
fan-out out of the proof, leaving it to random cycles.

We declared the three quotient registers of ``ptr_resolve`` with ranges from 0
(``stage1_quotient [1:0]``, ``stage2_quotient [4:0]``, ``stage3_quotient [7:0]``,
each holding the quotient bits 8:7, 8:4 and 8:1) and changed the clamp and
pixel format to index them so. The combinational step arrays keep their step
numbers. The entry is gone from the configuration.

The tile was rebuilt to GDS (run tile-rebuild-4). Synthesis gave the same
28,731 cells and 4,236.7 um2, the routed layout the same figures as before,
and the tile's timing views are byte-equal to the previous ones, so the top
needs no new views. Only the register names differ in the netlist and the GDS.

.. code-block:: text

   summary setup_slow 40.5 tns_slow 0.0 hold_slow 17.7 ... setup_fast 156.9 hold_fast 9.0 ... cells 33382 cell_area_um2 5132.3 slvt_pct 7.8 pixel_rf_pct 24.1

``signoff run signoff/ptr_tile.toml --only lock,design,rtl,equiv`` on that
database (run signoff-tile-rtl-2):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  equiv        5 of 5 items passed, 29 s
   PASS  rtl          6 of 6 items passed, 255 s
           note: not a full proof: 287 of 19250 compare points rest on 20000 random cycles (bcast_credit, ...)

``make eq-tile`` on the placed netlist also passed (EQUIVALENT).

==========================================  ======================  ======================
rtl check                                   tile-signoff-1 (entry)  signoff-tile-rtl-2
==========================================  ======================  ======================
``[[retimed]]`` entries                     1 (2 register groups)   none
registers whose next state is proved        not recorded            6,069 of 6,356
compare points left to random cycles        289 of 19,250           287 of 19,250
differences in 64 runs of 20,000 cycles     0                       0
==========================================  ======================  ======================

The 287 points that rest on random cycles are the ones that the proof does not
close in its time, spread over the evaluators and the credit logic. They are
not covered by an exception and are judged by the check's random runs.
