top-place-02: the tile's real pin order at the top
===================================================

We placed the top against a second placeholder of the tile, because the routed
tile was not ready. Its LEF was written by ``write_abstract_lef`` from the
tile's placed database, so it has the tile's real outline (92.88 um) and pins.
Its Liberty is invented (clock insertion 250 ps, pin setup 200 ps), so every
figure here is an estimate. The run was ``make synth-top floorplan-top
place-top`` with ``TOP_BUILD=build/flow_top/p2`` and ``TOP_TILE_VIEWS`` at the
placeholder. It was also the first run with the top's own scan chains
stitched.

The run before it, top-place-01, used a first placeholder (93.12 um) whose
west pins ran ring, scan, clocks, broadcast and drains from north to south. Its
global route overflowed at the west end of the channel between tile rows 2
and 3:

.. code-block:: text

   [INFO GRT-9010] 2567 gcell edges exceed the adjusted capacity by 2926 tracks
   [INFO GRT-9011] Tightest area (73.0, 101.5) (75.2, 103.7) um: 122% of what detailed routing can fill

The real tile puts the broadcast pins on the north 57% of its west edge, the
ring and control pins below them and the drain and credit pins at the south
end. With that order the overflow left the channel between rows 2 and 3:

.. code-block:: text

   [INFO GRT-9010] 172 gcell edges exceed the adjusted capacity by 184 tracks
   [INFO GRT-9011] Tightest area (68.4, 209.8) (70.7, 212.0) um: 115% of what detailed routing can fill

All of it lay at the mouth of the middle channel (rows 1 and 2), where the plan
has no broadcast. Both broadcast copies started from the one region at the
middle of the spine, 100 um from either of their channels, so the router took
118 broadcast wires through the middle channel. The same distance made the
worst path, from ``u_broadcast.bcast_data[91]`` to ``bcast_data[91]`` of tile
(0,3), 1,001 ps long through 25 repeaters (-81.3 ps).

We had meant to steer the ring's return and the drains of row 3 into the south
margin. With the real pins they go there unasked, because those pins sit at the
south end of each west edge: the south margin now carries the 57 drain wires of
row 3 and 54 ring wires. We dropped that idea and gave each broadcast copy a
region of its own instead (top-place-03).

Wires crossing the middle of tile column 0 (x = 116.5 um), counted from the
global route guides on M2, M4 and M6 (about 630 tracks in each channel, before
the router's 25% adjustment):

==============  =============  =============
band            top-place-01   top-place-02
==============  =============  =============
north margin    34             31
rows 0 and 1    288            319
rows 1 and 2    223            281
rows 2 and 3    416            332
south margin    46             124
==============  =============  =============

==============================  =============  =============
figure                          top-place-01   top-place-02
==============================  =============  =============
setup WNS, SS, placed (ps)      +51.6          -81.3
TNS (ps)                        0              -159.5
hold WNS (ps)                   +25.4          +18.6
overflow (tracks)               2,926          184
standard cell area (um2)        4,512.5        4,598.9
==============================  =============  =============

The top's chains came out at 1,629, 1,630 and 1,630 flops on ``clk``
(``scan_in[80]`` to ``[82]``) and 162 on ``ring_clk`` (``scan_in[83]``). The
channel counts come from a scratch script, which is not in the repository.
