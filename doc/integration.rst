Integration notes
=================

``ptr_top`` is a hard block for the SoC's passthrough path, and the SoC places
two instances of it, one for each eye. It has no I/O cells, one supply pair and
two clocks. Its ports, formats and register map are in the interface
specification. These notes give what the chip around the block must provide and
what it receives in release 1.0, and what changed in releases 1.1, 2.0, 2.1
(with its spare cells), 2.2, 2.3 and 2.4.

Every figure names the run that made it. The layout figures come from run
signoff-03 (``make signoff`` in a clean clone of commit 772f51f, SIGNOFF PASS at
both levels), which also collected the hand-off folder and checked it. The
figures sit in tables beside their runs, so that a rebuild replaces them table
by table.

Outline and pins
----------------

The outline is 481.920 x 421.440 um (LEF of signoff-03). Every signal pin
is on the north, south or west edge, and the east edge has none.

======  =====  =====  ==========================  ==================================================
edge    pins   layer  span along the edge (um)    ports
======  =====  =====  ==========================  ==================================================
north   520    M5     x 139.980 to 468.012        ``isp_bus_in``
south   520    M5     x 139.980 to 468.012        ``isp_bus_out``
west    630    M4     y 51.948 to 343.308         streams, ring, clocks, resets, scan
======  =====  =====  ==========================  ==================================================

The bus crosses the block in four columns, one above each column of tiles.
``isp_bus_in[k]`` and ``isp_bus_out[k]`` share their x offset for every bit, so
the ISP and compositor connections run straight north and south. Within a column
the x offset rises with the bit index, at a pitch of 0.144 um with a few wider
steps at the tile's straps. The offsets repeat those of the tile's LEF, 69.900
to 89.772 um from the tile's west edge.

======  ===========================  ==================
column  bits                         x (um)
======  ===========================  ==================
0       ``[0]`` to ``[129]``         139.980 to 159.852
1       ``[130]`` to ``[259]``       242.700 to 262.572
2       ``[260]`` to ``[389]``       345.420 to 365.292
3       ``[390]`` to ``[519]``       448.140 to 468.012
======  ===========================  ==================

The west edge holds the ports in groups, north to south:

====================================================  ==================
ports                                                 y (um)
====================================================  ==================
``splat_*``                                           324.588 to 343.308
``ring_in_*``, ``ring_out_*``                         225.948 to 235.452
``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``      210.492 to 210.924
``scan_en``, ``scan_in``, ``scan_out``                178.620 to 202.812
``pixel_*``, between the two pixel memories            51.948 to 89.100
====================================================  ==================

The block routes its signals on M1 to M7 and its supply grid on M8 and M9. The
LEF obstructs M1 to M9 over the whole outline, so no SoC wire may cross the
block. The block expects every input driven by the equivalent of
``BUFx4_ASAP7_75t_L`` and every output loaded by about 10 fF, as the interface
specification states in section Ports of ptr_top.

Power
-----

- One supply pair, VDD and VSS, at 0.70 V nominal (0.63 V at SS and 0.77 V at
  FF). The LEF's VDD and VSS pins are the M8 and M9 straps over the whole die.
- The block is fed from the SoC's bumps, 50 um apart for each rail with a
  16 um pad. Sign-off takes VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
  at (50 + 50i, 50 + 50j) um from the block's origin, with i from 0 to 8 and j
  from 0 to 7, which gives 72 bumps for each rail. The block must be placed so
  that the SoC's bumps fall on this grid, or its drop must be analysed again
  with the real bump map.
- The static IR drop budget is 3% for each rail, of which 1.0% is inside a tile
  and 2.0% in the top. signoff-03 measured 0.35% in the tile and 0.94% (VDD)
  and 1.59% (VSS) in the top.

Power on the sustained workload at TT is 251.0 mW (signoff-03), which at the
nominal 0.70 V is a supply current of 359 mA for each instance and 717 mA for
the two. The 16 tiles count 12.48 mW each. The memories count their
typical-only views' power plus the specification's 6 mW (256x128) and 7 mW
(64x256), which makes the figure an estimate. Release 2.0 lowers it by clock
gating and 2.1 a little further with fewer hold buffers. 2.2 keeps 2.1's
figure within 0.01 mW, 2.3 adds 0.39 mW with its new layouts, and 2.4 adds
0.19 mW with its new top:

=======  ===========  ============  ==============  =================  ===========
release  tile, mW     block, mW     one instance    two instances      run
=======  ===========  ============  ==============  =================  ===========
1.0      12.48        251.0         359 mA          717 mA             signoff-03
1.1      12.48        251.06        359 mA          717 mA             signoff-04
2.0      6.60         153.67        220 mA          439 mA             release-03
2.1      6.30         148.95        213 mA          426 mA             release-04
2.2      6.30         148.96        213 mA          426 mA             release-05
2.3      6.35         149.34        213 mA          427 mA             release-06
2.4      6.33         149.53        214 mA          427 mA             release-07
=======  ===========  ============  ==============  =================  ===========

The currents are at 0.70 V, and every block figure is an estimate for the
memories' sake.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 50 MHz, asynchronous to each other.
The views model the block's own clock trees as an insertion delay from each
clock pin to the registers, with an early and a late end. The SoC's tree must
deliver each clock to the block's pin earlier than to its own registers by that
insertion, because every port budget counts from the mean clock arrival at the
block's port registers, which lies within the range below.

========  ==============  =====================  =====================  ===================
clock     pin load (SS)   insertion at SS (ps)   insertion at FF (ps)   run
========  ==============  =====================  =====================  ===================
clk       11.24 fF        395.4 to 445.0         237.1 to 278.1         signoff-03
ring_clk  12.67 fF        305.1 to 334.7         187.6 to 215.8         signoff-03
========  ==============  =====================  =====================  ===================

The insertion is read from the Liberty views' clock tree arcs at the pin slew
that a ``BUFx4_ASAP7_75t_L`` driver gives (40.6 ps at SS and 20.4 ps at FF on
``clk``). A stronger driver lowers both ends a little. Inside the block the
skew of ``clk`` across the top and all tiles is 41.8 ps at SS and 41.7 ps at FF
(signoff-03, flat timing).

Port timing
-----------

The budgets of every port are those of the interface specification, section
Ports of ptr_top. ``make check-handoff`` times the views in a wrapper and judges
each port group against its budget, taking the end of the insertion range that
is worse for each check. The worst slack of each group in release 2.4
(release-07):

=====================  =========  ==========================  ============================
ports                  direction  setup or latest output, SS  hold or earliest output, FF
=====================  =========  ==========================  ============================
``splat_*``            in         +49.0 ps                    +47.5 ps
``splat_tready``       out        +255.8 ps                   +53.5 ps
``pixel_tready``       in         +53.7 ps                    +35.4 ps
``pixel_*``            out        +44.0 ps                    +61.0 ps
``isp_bus_in``         in         +62.3 ps                    +34.5 ps
``isp_bus_out``        out        +125.3 ps                   +45.0 ps
``ring_in_*``          in         +10,862.3 ps                +45.2 ps
``ring_*`` outputs     out        +11,764.9 ps                +27.7 ps
=====================  =========  ==========================  ============================

Hold at SS and setup at FF are met with more margin than these (release-07).
The reset and scan ports have no budget in the specification and are not
judged. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, and the
block's constraints give the path from each pin to its synchronizer one core
period. ``scan_en`` is static in each mode.

Resets and the ring hold
------------------------

- ``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
  is synchronized inside on its own clock, takes effect 2 to 3 cycles after the
  pin changes, and must be held low for at least 4 cycles of its clock. Either
  can be asserted alone. While the core is in reset and for a few cycles after,
  ``splat_tready`` and ``pixel_tvalid`` stay low, so no transfer is taken. The
  exact cycles are in the interface specification, section Resets.
- Configuration (falloff curve, depth window) is written over the ring only
  under the write hold, which the block takes by itself at a bin boundary
  while the core is idle. A write that waits more than 1,024 ring cycles is
  refused, so software must check the refused bit of every returned write and
  retry. Reads of the top's counters take the hold too, and no other read
  does. A write to node 31 reaches all 16 tiles, which is the normal
  way to load the curve. The protocol is in the interface specification,
  section Write hold.

Scan
----

The block has 84 scan chains, each on one clock, none longer than 2,000 flops.
Every scan flop is an ``SDFH`` cell with only an inverted output, so a value is
inverted once at each flop, and a chain of odd length returns its input
inverted. Chain ``5*t + c`` is chain ``c`` of tile ``t``.

========================  =====================  ========  =============================
chains                    scan ports             clock     flops
========================  =====================  ========  =============================
tile t, chains 0 to 3     ``5*t`` to ``5*t+3``   clk       1,535, 1,536, 1,535 and 1,536
tile t, chain 4           ``5*t+4``              ring_clk  211
top, chains 80 to 82      80 to 82               clk       1,629, 1,630 and 1,630
top, chain 83             83                     ring_clk  161
========================  =====================  ========  =============================

The lengths and the order of the flops are in the chain records of the hand-off
(signoff-03 databases). A tester drives the chains as follows:

- ``scan_en`` high for the whole shift, which also opens every clock gate
- both clocks at 100 MHz, with ``rst_n`` and ``ring_rst_n`` held high
- 1,630 shift cycles of ``clk`` load the longest chain, and 211 cycles of
  ``ring_clk`` load the ring chains
- ``scan_in`` applied and ``scan_out`` sampled within the 4 ns that the block
  leaves the tester on each side of the 10 ns shift period

Every chain was shifted in simulation in signoff-03: the tile's five chains
through the routed tile netlist (``make scan-shift-tile``), and the top's own
four chains through the routed top netlist, with each tile chain's path from
the top's pins to the tile's pins and back (``make scan-shift-top``). No test
patterns have been generated for release 1.0.

Timing views
------------

============  ==========================  ===========================================
level         corners                     views
============  ==========================  ===========================================
``ptr_top``   SS (0.63 V, 100 C)          ``ptr_top_SS.lib``
\             FF (0.77 V, 0 C)            ``ptr_top_FF.lib``
``ptr_tile``  SS, TT (0.70 V, 25 C), FF   ``ptr_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
============  ==========================  ===========================================

Each view was written from the routed database in a session of its own corner,
with the extracted parasitics, propagated clocks and the block's margins:
uncertainty of 30 ps for setup and 8 ps for hold, 5% OCV (0.95 early and 1.05
late on cell and net delays), and 10% on the memories' own delays, because
their views are typical only. The setup and hold arcs of the views carry the
5% derate, but the clock-to-output and clock tree arcs are plain delays, so the
SoC's own derates apply to them as to any cell (handoff-dev-01, on the signoff-02
layout). The SDC of
each mode in the hand-off holds the same margins.

Hand-off folder
---------------

``make handoff`` builds both levels to their views as ``make signoff`` does and
collects the files into ``build/handoff/``. ``make check-handoff`` then reads
the folder as an integrator does, and ``make fault-check-handoff`` shows that
the check fails on a LEF with a renamed pin and on a view with a late setup
arc.

The release folder was collected in run signoff-03 by ``make signoff``, from
the databases that the same run built and signed off.

======================================  ===========================================  ==============  =============================================
file                                    content                                      run             rests on
======================================  ===========================================  ==============  =============================================
``ptr_top/gds/ptr_top.gds``             layout, with the tile's layout merged into   signoff-03      top database, tile GDS, the kit's cells
                                        its 16 instances and the memories empty
``ptr_top/lef/ptr_top.lef``             abstract: outline, pins, supplies,           signoff-03      top database
                                        obstructions
``ptr_top/lib/ptr_top_SS.lib``          timing view at SS                            signoff-03      top database and its extraction, tile SS view,
                                                                                                     memories' typical views
``ptr_top/lib/ptr_top_FF.lib``          timing view at FF                            signoff-03      as the SS view, with the tile FF view
``ptr_top/netlist/ptr_top.v``           routed netlist, tiles and memories as        signoff-03      top database
                                        instances
``ptr_top/spef/ptr_top_SS.spef``        parasitics of the top's own nets             signoff-03      top database, the kit's extraction rules
``ptr_top/spef/ptr_top_FF.spef``        the same parasitics, named for FF            signoff-03      as the SS file, which it equals
``ptr_top/sdc/ptr_top_func.sdc``        constraints of the functional mode           signoff-03      netlist, SS parasitics, the block's SDC
``ptr_top/sdc/ptr_top_shift.sdc``       constraints of the scan shift mode           signoff-03      netlist, SS parasitics, the block's SDC
``ptr_top/scan/ptr_top_chains.json``    flop order of chains 80 to 83                signoff-03      top placement
``ptr_tile/gds/ptr_tile.gds``           layout of the tile                           signoff-03      tile database, the kit's cells
``ptr_tile/lef/ptr_tile.lef``           abstract of the tile                         signoff-03      tile database
``ptr_tile/lib/ptr_tile_SS.lib``        timing view at SS                            signoff-03      tile database and its extraction
``ptr_tile/lib/ptr_tile_TT.lib``        timing view at TT                            signoff-03      tile database and its extraction
``ptr_tile/lib/ptr_tile_FF.lib``        timing view at FF                            signoff-03      tile database and its extraction
``ptr_tile/scan/ptr_tile_chains.json``  flop order of the tile's five chains         signoff-03      tile placement
``scripts/floorplan_tile.py``           floorplan generator of the tile              commit          synthesized netlist of the tile
``scripts/floorplan_top.py``            floorplan generator of the top               commit          tile's views, memories' LEF, the limits
``scripts/ptr_tile/fence.tcl``          fence of the feedthrough flops               signoff-03      tile generator
``scripts/ptr_tile/floorplan.json``     outline, bus band, fence and pin positions   signoff-03      tile generator
``scripts/ptr_tile/floorplan.mk``       die and core areas for the flow              signoff-03      tile generator
``scripts/ptr_tile/pins.tcl``           pin placement                                signoff-03      tile generator
``scripts/ptr_top/floorplan.json``      outline, tile array and memory positions     signoff-03      top generator
``scripts/ptr_top/floorplan.mk``        die, core, routing layers and macro halos    signoff-03      top generator
``scripts/ptr_top/macros.tcl``          placement of tiles and memories              signoff-03      top generator
``scripts/ptr_top/pdn.tcl``             supply grid                                  signoff-03      top generator
``scripts/ptr_top/pins.tcl``            pin placement                                signoff-03      top generator
``scripts/ptr_top/power_sources.toml``  bump feed points for the IR analysis          signoff-03      top generator, grid
``runs/``                               run table, sign-off record and run records   commit
``logs/``                               the extraction and SDC sessions              signoff-03
``SOURCE``                              commit and build folders of the collection   signoff-03
``MANIFEST``                            size and sha256 of every other file          signoff-03
======================================  ===========================================  ==============  =============================================

Files marked "commit" are taken from the commit named in ``SOURCE``, and the
others from the build folders that it names.

The SDC files are for timing the block's netlist alone with its parasitics and
the tile's and memories' views. Read back that way they give the final
layout's slacks (handoff-dev-01, on the signoff-02 layout, +84.9 ps setup at
SS and +16.1 ps hold at FF in the functional mode against its final report's
+84.9 and +16.1 ps). The read-back is not part of ``make check-handoff``. At
the SoC the block is timed by its own views.

Limits of the views
-------------------

- The four SRAMs are the platform's fakeram macros. Their Liberty views are
  typical only and black boxes, so every path, power and IR figure that touches
  them is an estimate.
- The GDS holds no layout for the SRAMs. Their cells are present and empty, so
  the SoC's LVS must treat them as black boxes, as ours does, and the memories'
  layouts must be merged in before tape-out.
- The top has no TT view, and the SS and FF parasitics come from the same
  extraction rules.
- The views' clock-to-output and clock tree arcs carry no derate, as stated
  under Timing views.
- No test patterns exist for the scan chains.

Release 1.1
-----------

Release 1.1 changes one rule of the pixel update: a covered pixel whose falloff
weight is 0 leaves its state as it is (interface specification, Pixel state and
the depth window). The change was made as an ECO on the released layouts. Nine
cells were added in each tile, two AND4 and one AO21 in front of each
evaluator's select register, in free sites with every released cell fixed, and
only the touched nets were routed again. The top's netlist and layout are those
of release 1.0.

For the integrator:

- Nothing changes at the pins. The outline, pin shapes, pin order, LEF, clock
  and reset behaviour, register map and scan chains are those of 1.0, and the
  tile's LEF is byte for byte the one of 1.0.
- The tile's GDS and Liberty views are new, and so are the top's GDS, in which
  the new tile layout is merged into the 16 instances, and the top's Liberty
  views, which are written over the new tile views.
- The top's netlist, SPEF, SDC and scan chain records are those of 1.0.

========================================  ===========================================  ===========================
1.1 file                                  against 1.0                                  made by
========================================  ===========================================  ===========================
``ptr_top/gds/ptr_top.gds``               new: the ECO tile merged into the top        ``make eco1-top``
``ptr_top/lef/ptr_top.lef``               unchanged                                    ``make eco1-views-top``
``ptr_top/lib/ptr_top_SS.lib``, ``_FF``   new: written over the ECO tile's views       ``make eco1-views-top``
``ptr_top/netlist/ptr_top.v``             unchanged                                    released top database
``ptr_top/spef``, ``ptr_top/sdc``         unchanged                                    released top database
``ptr_tile/gds/ptr_tile.gds``             new: nine added cells and their wires         ``make eco1-tile``
``ptr_tile/lef/ptr_tile.lef``             unchanged                                    ``make eco1-views-tile``
``ptr_tile/lib/ptr_tile_SS.lib`` and      new: written from the ECO tile               ``make eco1-views-tile``
``_TT``, ``_FF``
``ptr_tile/scan``, ``ptr_top/scan``       unchanged                                    released placements
========================================  ===========================================  ===========================

At commit d180a68, ``make signoff`` collects the 1.1 folder into
``build/handoff-eco1/`` and checks it with ``make check-handoff`` as it does
the 1.0 folder. In signoff-04
(commit d180a68) the 1.1 views met every port budget with the slacks of 1.0 to
within 0.1 ps, for example +251.8 ps setup on the splat stream at SS and
+278.3 ps on the pixel stream, and the top kept its setup of +37.1 ps and hold
of +17.9 ps. The block's power on the workload is 251.06 mW against 251.03 mW. The figures of
release 1.1 are in the README's targets table beside those of 1.0, with their
runs.

Release 2.0
-----------

Release 2.0 keeps the function of 1.1 and lowers the power on the sustained
workload by gating the clocks of the register banks that hold: 27 new gates in
each tile and 18 in the top, each written in the RTL (plan, section Release
2.0: clock gating). Both levels were synthesized, placed and routed again
within the outlines and floorplans of 1.1. On the mainline ``make handoff`` and
``make signoff`` now build and collect 2.0, and releases 1.0 and 1.1 are built
from their release commits (772f51f and d180a68).

For the integrator:

- Nothing changes at the pins. The outline in the LEF, the pin shapes, layers
  and positions, the clocks, resets, modes, port budgets, register map and
  scan ports are those of 1.1. The tile keeps its outline and pins too, so the
  array inside the top does not move.
- The gates are not seen at the ports (interface specification, Clock gates).
  Every gate is open while ``scan_en`` is high, so the tester's procedure under
  Scan holds. The chains keep their number, clocks and cap of 2,000 flops, and
  the scan shift simulation of the 2.0 tile passes through its five chains,
  6,353 flops in all as in 1.1. The order of the flops is new, because both
  levels were placed again.
- The top's GDS, Liberty views and netlist are new, and so are the files made
  from them. The timing arcs and the clock insertion of the views move a
  little. Inside, the tile's clock latency at SS rose from 171.5 ps
  (signoff-04) to 181.5 ps (power-02), and the top's tree balances its own
  registers and memories to that latency.
- Power on the workload falls to 153.67 mW a block (release-03), a supply current
  of 220 mA for each instance and 439 mA for the two at 0.70 V. Each tile counts
  6.60 mW. The figure includes the memories' typical-only views, so it is an
  estimate.

==================  ===================  ===================
figure              1.1 (signoff-04)     2.0 (release-03)
==================  ===================  ===================
top setup at SS     +37.1 ps             +19.4 ps
top hold at FF      +17.9 ps             +25.3 ps
tile setup at SS    +40.7 ps             +28.3 ps
tile hold at FF     +9.0 ps              +7.75 ps
tile static IR      0.35%                0.32%
block power, TT     251.06 mW            153.67 mW
==================  ===================  ===================

=========================================  ===============================================================
2.0 file                                   against 1.1
=========================================  ===============================================================
``ptr_top/gds/ptr_top.gds``                new: the gated top, with the 2.0 tile merged into its instances
``ptr_top/lef/ptr_top.lef``                written again, with the same outline and pins
``ptr_top/lib/ptr_top_SS.lib``, ``_FF``    new: timing arcs and clock insertion move a little
``ptr_top/netlist/ptr_top.v``              new: the top's 18 gates, synthesized and laid out again
``ptr_top/spef``, ``ptr_top/sdc``          new, from the new netlist and layout
``ptr_top/scan/ptr_top_chains.json``       new flop order, the same chains
``ptr_tile/gds/ptr_tile.gds``              new: the tile's 27 gates, laid out again
``ptr_tile/lef/ptr_tile.lef``              written again, with the same outline and pins
``ptr_tile/lib/ptr_tile_SS.lib`` and       new
``_TT``, ``_FF``
``ptr_tile/scan/ptr_tile_chains.json``     new flop order, the same chains
``scripts/floorplan_tile.py``              the core side is a setting (90.72 um), no longer derived
``scripts/floorplan_top.py``               each broadcast copy's clock gate joins its copy's region
=========================================  ===============================================================

The other tables of these notes still give the figures of 1.0 (signoff-03),
which 1.1 kept. The pin tables under Outline and pins hold for 2.0 as they
are. The insertion ranges under Clocks, the port slacks under Port timing, the
chain lengths under Scan, the top's IR drop under Power and the runs of the
hand-off folder table are those of 1.0, and no 2.0 figure of them is recorded
here yet.

Release 2.1
-----------

Release 2.1 changes nothing at the pins, in the interface specification or in
the block's function. The views of 2.1 come from its own layouts (release-04),
and three things in them differ from 2.0:

- The top's tree is bounded to 60 ps of skew (2.0: 25 ps) and hold is repaired
  to 10 ps (2.0: 35 ps), so the top has fewer cells (40,127 placed, 483 of them
  spares, against 48,733) and more setup slack.
- Every input's hold budget is met with a lead of 25 ps before the mean clock
  arrival, because an integrator times the inputs against the view's earliest
  register insertion. The hand-off check reads the bus entry's hold at FF with
  +37.8 ps of slack (2.0: +17.4 ps), in the clean-clone rebuild of release-04.
- Both levels carry spare cells (section Spare cells below).

The top's global route still ends with overflow before detailed routing, which
the detailed router clears (top-grt-04).

Spare cells
-----------

Release 2.1 adds spare cells to both levels for later metal-only changes: 28
clusters and a spare clock gate in each tile (366 cells) and 37 clusters and a
gate in the top (483 cells), each cluster of 13 LVT cells with its own tie
cells (plan, section Spare cells). Their names start with ``spare_tile_`` and
``spare_top_``.

For the integrator:

- Nothing changes at the pins, and the spares are not seen at the ports. Every
  spare input is tied and every spare output but the flops' is open.
- The spare flops are scan flops in the chains, behind a gate that ``scan_en``
  opens, so the tester's procedure under Scan holds. The chains grow by their
  spare flops, and the 1,630 shift cycles of ``clk`` become 1,642.
- The top's SDC takes its spare gate's enable as high by case analysis, so that
  the spare flops are timed in both modes, and the tile's views were written
  the same way. The spare clock is still in functional mode whatever the SDC
  says.

========================  =====================  ========  =============================
chains (spares-01)        scan ports             clock     flops, spare flops among them
========================  =====================  ========  =============================
tile t, chains 0 to 3     ``5*t`` to ``5*t+3``   clk       1,542, 1,543, 1,542 and 1,543; 7, 5, 7 and 9
tile t, chain 4           ``5*t+4``              ring_clk  211; none
top, chains 80 to 82      80 to 82               clk       1,642 each; 16, 11 and 10
top, chain 83             83                     ring_clk  161; none
========================  =====================  ========  =============================

Release 2.2
-----------

Release 2.2 changes one rule of the resolve step: a valid pixel state with a
weight sum of 1 to 7 leaves as the empty pixel, 0x00000000, as an invalid state
does (interface specification, Resolve and pixel format). Every transparent
pixel now reaches the compositor as one code. The change was made in the metal
layers of the 2.1 tile alone: three pins of the blank term's zero detect were
moved to the tie net of a spare cluster, and only the four touched nets were
routed again (plan, Release 2.2). No cell was added, removed, resized or moved
at either level.

For the integrator:

- Nothing changes at the pins. The outline, pin shapes, pin order, LEF, clocks,
  resets, register map, scan chains and port budgets are those of 2.1, and the
  tile's LEF is byte for byte the one of 2.1.
- One tile master serves all 16 instances, so the tile's GDS, netlist, SPEF and
  Liberty views change for every instance at once. The top's GDS is merged
  again around the new tile, and the top's Liberty views are written again over
  the new tile views.
- The top's netlist, SPEF, SDC, placement and scan chain records are those of
  2.1, and so is every base layer of both levels, fill included.

========================================  ==============================================  ===========================
2.2 file                                  against 2.1                                     made by
========================================  ==============================================  ===========================
``ptr_top/gds/ptr_top.gds``               new: the ECO tile merged into the top           ``make eco2-top``
``ptr_top/lef/ptr_top.lef``               unchanged                                       ``make eco2-views-top``
``ptr_top/lib/ptr_top_SS.lib``, ``_FF``   new: written over the ECO tile's views          ``make eco2-views-top``
``ptr_top/netlist/ptr_top.v``             unchanged                                       2.1 top database
``ptr_top/spef``, ``ptr_top/sdc``         unchanged                                       2.1 top database
``ptr_tile/gds/ptr_tile.gds``             new: four nets routed again on M2 to M4         ``make eco2-tile``
``ptr_tile/lef/ptr_tile.lef``             unchanged                                       ``make eco2-views-tile``
``ptr_tile/lib/ptr_tile_SS.lib`` and      new: written from the ECO tile                  ``make eco2-views-tile``
``_TT``, ``_FF``
``ptr_tile/scan``, ``ptr_top/scan``       unchanged                                       2.1 placements
========================================  ==============================================  ===========================

``make signoff`` collects the 2.2 folder into ``build/handoff-eco2/`` and
checks it with ``make check-handoff`` as it does the 2.1 folder. Both passed in
the clean-clone rebuild of release-05. A spare of
cluster 19 of every tile (its tie-high cell) is now in use. The other spare
cells of both levels are as in 2.1 and stay available for later changes.

Release 2.3
-----------

Release 2.3 repairs three rules at the ports (interface specification,
sections Splat stream, Resets and Write hold):

- A splat past the 256th of its bin is always taken at once, so the binning
  partition never sees ``splat_tready`` low for a splat that is dropped.
- ``splat_tready`` and ``pixel_tvalid`` fall in the cycle in which the core
  reset takes effect, after the second ``clk`` edge at which ``rst_n`` is low.
  No beat moves at an edge at which the core is in reset.
- A counter read that meets a core reset under the hold returns the count or
  0. Once the top node has seen the grant fall, a word that needs the hold
  waits at the top node until the core grants again.

The pins, outline, register map, clocks, resets, scan ports and port budgets
are those of 2.2, and the pin table above was read again from the 2.3
LEF. Both levels are laid out again by the release flow, so the GDS, Liberty,
netlist, SPEF and scan chain records of both levels are new, and so is the
hand-off SDC. The spare cells are placed as in 2.1 and none is used. The
output pins ``splat_tready`` and ``pixel_tvalid`` now leave through a gate that
also reads the synchronized reset, within their budgets (section Port timing).
``make signoff`` collected the 2.3 folder into ``build/handoff/``, and ``make
check-handoff`` passed on it in the clean-clone rebuild of release-06.

Release 2.4
-----------

Release 2.4 changes one rule of the register ring (interface specification,
section Write hold). A node 0 read takes the drop and bin counters only from
two samples, taken under the top node's synchronized grant at consecutive ring
edges, that agree. For the ring master this means:

- A node 0 read that waits for the hold enters the ring two ring cycles later
  than in 2.3, at the third ring edge of the synchronized grant, and returns
  35 ring cycles after that edge. Writes enter as before.
- A node 0 read taken while the hold is granted, but before the samples are
  ready or after a core reset under the hold, is kept with ``ring_in_ready``
  low until the samples are ready. After a core reset that the synchronized
  grant shows, that is the third ring edge of the core's next grant.
- A read that meets a core reset still returns the count or 0, now from
  registers that have settled for a ring cycle.

The pins, outline, register map, clocks, resets, scan ports and port budgets
are those of 2.3. The tile is 2.3's. The top is laid out again, with one
buffer chain for each broadcast bit and tile row in place of the repair's
trees, so the top's GDS, Liberty, netlist, SPEF, scan chain records and
hand-off SDC are new. The spare cells are placed as in 2.1 and none is used.

