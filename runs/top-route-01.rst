top-route-01: global route, detailed route and final database of the top
========================================================================

``make grt-top route-top final-top`` takes top-cts-02 to routing and GDS. The
first global route with the flow's repairs on its wires overflowed by 9,320
tracks, and setup failed at SS:

.. code-block:: text

   [INFO RSZ-9972] Found 17090 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 28931 buffers in 24313 nets.
   [INFO GRT-9010] 5810 gcell edges exceed the adjusted capacity by 9320 tracks; all have free tracks.
   slow  setup   -39.7  tns     -65.5  hold    26.6

The router's repair buffers the nets that run over the tiles against their
switching neighbours, which no limit of the specification or of sign-off asks
for. A hook before the global route turns those cures off (see tools/). The
Liberty limits of slew, load and fanout are still repaired. The same placement
then routed with 10 tracks of overflow and +51.3 ps of setup.

The congestion map showed two places left, both vertical and both outside the
channels:

- the east edge of the pixel memories (x 30 to 40 um, y 50 to 80 um), where
  the pixel ports, centred in front of the two memories, sent all 259 port
  wires back over a memory on M6 and met the memories' own M4 pins at their
  edge, and
- the spine along the array's west halo above the region of the broadcast copy
  for rows 2 and 3 (x 50 to 68 um, y 119 to 150 um), where the copy's inputs
  come down from the setup unit and its taps go up to the pins of tile (2,0).

We moved the pixel ports to the west edge just north of the pixel memories
(run G below), where ``u_pixel_out`` sits, so their wires no longer cross a
memory. That removed the first place and most of the second. One track stayed
over the adjusted capacity at (59.9, 141.4) um, an edge that still has free
tracks. The trials that followed, each from the floorplan to the global route,
moved that track about or added to it:

=====  ===========================================  ========  ========  ========  ========
run    change (from the committed top-cts-02)       overflow  setup SS  hold SS   hold FF
                                                    (tracks)  (ps)      (ps)      (ps)
=====  ===========================================  ========  ========  ========  ========
--     none, crosstalk cures on                     9,320     -39.7     +26.6     +8.2
--     crosstalk cures off at the global route      10        +51.3     +24.6     +6.5
A      copy regions 30 um wide                      10        +26.0     +23.1     +10.0
B      copy regions at 30% density                  (detailed placement failed, DPL-0036)
C      PLACE_DENSITY 0.45                           16        +71.0     +27.0     +10.0
D      PLACE_DENSITY 0.40                           15        +51.1     +26.7     +10.2
E      crosstalk cures off from the floorplan       34        +36.8     +26.6     +9.9
G      pixel ports north of the pixel memories      1         +62.4     +26.2     +10.0
I      G, soft keep-outs along column 0             14        +67.1     +25.8     +10.0
J      G, keep-outs on the source side, 8 um        52        +60.6     +25.9     +9.6
K      G, keep-outs on the source side, 4 um        6         +29.0     +25.2     +10.0
L      G, global route without timing weights       8         +51.8     +26.5     +10.0
Q1     G, cell padding 1 site in both placers       44        +53.5     +25.3     +10.0
Q2     G, cell padding 2 sites in global placement  24        +50.9     +21.7     +10.1
X      G, spine 75.4 um                             8         +61.0     +21.6     +10.0
Y      G, spine 80 um                               1         +69.6     +26.4     +10.0
Z1     G, copy regions 8 um off the halo            2         +41.8     +26.1     +10.0
Z2     G, copy regions 4 um off the halo            6         +57.5     +28.9     +9.6
=====  ===========================================  ========  ========  ========  ========

Figures are in functional mode on global-route parasitics. Run G is the
committed floorplan. More congestion rounds and a lower M7 adjustment changed
nothing or made it worse. We started the detailed route from G with that one
track left, which breaks our rule of a clean global route, because no trial
cleared it and the edge has free tracks. The detailed route ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 12.10 s, cpu 65.30 s, peak 1795 MB
   [INFO ANT-0002] Found 0 net violations.

The final report first stopped on the drop analysis (PSM-0021), because the
platform gives M8 and M9 no resistance. ``pre_final_report.tcl`` sets them
again before that step. Timing of the final database with its extracted
parasitics, from ``report_timing.tcl``:

==============  ==========  ==========  ==========  ==========
mode            setup SS    hold SS     setup FF    hold FF
==============  ==========  ==========  ==========  ==========
func            +78.7       +26.7       +234.8      +9.4
shift           +1,160.1    +26.7       +1,539.9    +9.4
==============  ==========  ==========  ==========  ==========

TNS is 0 at both corners in both modes, so no ECO was needed. The top has
37,141 standard cells (4,919.9 um2, 7.3% SLVT) without taps and fillers. The
GDS holds the tile's routed layout. The fakeram views have no layout, so the
memories stay empty cells and are black boxes in LVS.

The whole sign-off run of the top was started only at the end of this session
and had not finished, so these figures are the flow's own and sign-off has not
judged them. The tile's whole run passed on the same tile GDS.
