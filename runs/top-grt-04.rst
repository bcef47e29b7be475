top-grt-04: the top's global route at the broadcast crossings, release 2.1
===========================================================================

Release 2.0 ended the top's global route 8 tracks over the adjusted capacity
at the crossings of the broadcast channels with the channel between tile
columns 0 and 1 (top-grt-03), and 1.1 ended 2 over at the same place. The RTL
stays in 2.1, so every trial is in the implementation. All trials ran from the
floorplan to GDS in work trees of their own, 4 or 8 threads, with the tile of
tile-scan-01. Overflow is given as the router reports it after the first
global route and at the end of the stage.

What fills the channels
-----------------------

The maps of every run look alike. M2, M4 and M6 of both broadcast channels
are 85 to 100% taken from the spine to tile column 2, while the middle channel
is at 50 to 70%, and the overflow sits at the column-1 crossing, on the
gcells at the tiles' west edge (x = 171 to 173 um). Counting the global-route
guides across the upper broadcast channel at x = 120 um (run 4):

.. code-block:: text

   nets crossing: 326  (M2 137, M4 119, M6 80)
     driven by rebuffer*     221
     driven by load_slew*     58
     driven by max_length*    10
     straight to a tile pin   25

The channel carries 326 nets for 130 broadcast bits, about 2.5 wires a bit:
the buffering made before the tree splits each bit's net into parallel trunks
for the two tile rows that it feeds, and the repeaters in the channel's rows
take M2 for their pins. The crossing then has the branches that turn into the
west pins of the column-1 tiles on top of that.

Trials
------

======  ==========================================  ===========  =================  ========  ========
run     change                                      overflow     tightest at (um)   setup SS  placed
                                                    first / end                     (ps)      cells
======  ==========================================  ===========  =================  ========  ========
2.0     tree bound 25 ps, hold margin 35 ps         9 / 8        171.0, 104.9       +19.4     48,733
1       bound 25, margin 10, input lead 30          3 / 3        45.6, 118.6        +29.7     43,783
2       bound 40, margin 10, input lead 30          12 / 7       171.0, 313.5       +62.3     38,214
3       bound 60, margin 10, input lead 30          16 / 15      171.0, 106.0       +32.4     38,006
4       bound 60, lead 20, parasitics first         26 / 23      171.0, 312.4       +52.6     39,020
5       bound 25, lead 20, parasitics first         11 / 8       171.0, 312.4       +21.7     42,713
6       run 4, hard keep-outs at the crossings      stopped      (placement)
7       run 4, rows cut at the crossings            1,282/1,596  174.4, 313.5
8       run 4, broadcast nets kept after the tree   13 / 11      45.6, 118.6        +7.1      39,215
9       2.1, no buffers kept from timing-driven     27 / 17      45.6, 118.6        +52.9
        placement
======  ==========================================  ===========  =================  ========  ========

Runs 1 to 3 set the parameters of the recovered tree and hold buffers before
the cause of top-hold-01 was fixed in the flow. Setup is the flow's at the
final stage. Each attempt at the crossing had its own reason:

- Recovered tree and hold buffers (runs 1 to 5). With the hold margin at
  10 ps the top lost 4,900 to 10,800 of its 15,923 hold buffers, but the
  overflow moved between 3 and 26 tracks, and in runs 1 to 3, which share
  one placement, with the tree bound alone.
  This is the spread that T3 warned of, and it says that neither the hold
  buffers nor the tree bound is the cause.
- Keep-outs at the six broadcast crossings, 3 um into every arm (runs 6 and
  7), to keep the repeaters' pins out of the crossing. Hard placement
  blockages stopped detailed placement on the taps under them (DPL-0033). With
  the rows cut there instead, the repeaters piled up at the ends of the cut,
  and the overflow rose to 1,282 tracks.
- Broadcast nets kept as placed through the repairs after the tree (run 8), so
  that setup repair could not split them further. The channel still carried
  325 nets at x = 120 um (211 from rebuffer cells made before the tree), the
  overflow stayed at 13 tracks and setup fell to +7.1 ps.

Outcome
-------

A fourth attempt (run 9) came after the release, from commit 4f2b05a with
``GPL_KEEP_OVERFLOW = 0`` in the top's settings, to global route only. The
final layout holds 9,766 ``rebuffer`` cells, and all of them already stand in
the placed database. They come from the timing-driven passes of global
placement, whose first buffering ran near an overflow of 0.3, before the
cells had reached their places, and added 27.5% to the movable area. Keeping none of those buffers took the
``rebuffer`` cells at placement from 10,266 to 0. The repair after placement
then made 10,088 ``load_slew`` buffers in their place (1,170 before), on the
same broadcast nets. The overflow rose to 27 tracks after the first route and
17 at the end of the stage, with the tightest gcells at the spine by the lower
pixel memory (45.6, 118.6) um, as in runs 1 and 8. Setup at the stage was
+52.9 ps. So the number of wires a bit does not come from when the buffers
are made. It comes from buffering each 16-load bit for slew at all, and the
cure is still a distribution with one trunk a bit. Run 9 was not routed
further, and its map was not drawn.

None of the attempts reached zero, so the row ``top_global_route`` stays
in the pending list with the figure of the release's own run and the cause
above. The release's run (run 4's settings with the spare cells, commit
473e9d5 and later) ended its first global route 8 tracks over and the stage
1 track over, at (171.0, 311.2) um, the same crossing:

.. image:: ../doc/images/ptr_top_congestion_2p1.png

The map is drawn by ``flow/ptr_top/congestion_map.tcl`` from that run's global
route (``STAGE_LAYERS="M2 M7" STAGE_AREA="140 280 210 350"``). The detailed router has ended with no violation in every run since
top-grt-02. Run 4's settings were adopted for their timing and cell count
(top-hold-01), and runs 6 to 8 were not. A fix at the cause would give each
broadcast bit one trunk that branches at every column, built by a script of
its own instead of by repair; that was not tried.
