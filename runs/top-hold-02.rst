top-hold-02: flat hold on ring_clk inputs, release 2.3
======================================================

The first 2.3 top passed its own sign-off, but ``make flat-timing`` missed
hold at FF in both modes, -4.5 ps with a TNS of -12.2 ps, on three ring_clk
endpoints of the top: ``scan_in[83]`` into the top's ring chain and two
``ring_in_data`` bits into the top node.

.. code-block:: text

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        228.3       0.0     -4.5     -12.2  missed
   shift  FF       1529.7       0.0     -4.5     -12.2  missed

Cause
-----

The input budgets count from the mean clock arrival at the port registers.
Flat, the mean of ring_clk also covers the first flop of each tile's ring
chain, which the tiles' trees clock earlier than the top node's registers.
Timing ``ring_in_data[21]`` into ``u_ring_top.kept[21]`` on the second layout
both ways, with the same top netlist, parasitics and constraints:

==============================================  ====================  ====================
term, FF                                        flat                  through the views
==============================================  ====================  ====================
budget reference register                       tile (0,0) ring node  ``ring_tx_data[4]``
reference arrival                               192.4 ps              204.2 ps
capture clock at ``kept[21]``                   235.8 ps              235.8 ps
slack                                           -5.2 ps               +6.6 ps
==============================================  ====================  ====================

The flow repairs hold against the top's own reference, so a repaired path
keeps the same slack flat minus the 11.8 ps between the two references. In
2.1 the top node's registers sat closer to the tiles' on ring_clk. In 2.3 the
top node has 64 more registers on ring_clk (the counter samples), and its
tree is a level deeper.

A larger hold lead on the ring inputs (50 ps instead of 25 ps) was tried
first, on the second layout. It moved both analyses alike, since the flow
then repaired the paths to the same margin against the later reference, and
flat timing read -5.2 ps again. The lead went back to 25 ps.

Fix
---

After the clock tree the top's flow repairs hold on ring_clk endpoints with
15 ps more hold uncertainty than the constraints give
(``flow/ptr_top/post_cts.tcl``), and the stage's SDC carries it into the repair
after global routing. The constraints, sign-off and flat timing keep 8 ps.

========================  ===============  ===============
figure                    first layout     with the fix
========================  ===============  ===============
flat hold, FF             -4.5 ps          +9.0 ps
flat setup, SS            +17.0 ps         +11.7 ps
top setup / hold (flow)   +58.4 / +6.2 ps  +52.1 / +9.0 ps
skew, SS / FF             n/a              70.0 / 38.3 ps
global route overflow     2 tracks         11 tracks
detailed route            0 violations     0 violations
========================  ===============  ===============

The global route ends with 11 edges one track over each, near the north-east
corner of the south-west pixel SRAM (x = 33 to 44 um, y = 92 to 94 um) and at
the column-1 crossing of the lower broadcast channel (x = 168 um), where 2.1
ended 1 track over. The detailed router clears them. The row of the pending
list keeps the figure.
