Jamunwood-PTR implementation plan
=================================

Jamunwood-PTR blends depth-sorted Gaussian splats into 16x16-pixel bins of
RGBA8888 for the passthrough compositor of a mixed-reality headset. It is built
in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two hardened
levels:

- ``ptr_tile``, a partition placed 16 times in a 4x4 array, each owning a 4x4
  subtile of the bin
- ``ptr_top``, which holds the stream interfaces, four SRAMs, the splat setup,
  the broadcast to the tiles, the pixel collection and the register ring's top
  node

What is seen at the ports and registers, with the exact arithmetic, is in the
interface specification. This note derives the sizes, budgets and margins
behind it, and gives the floorplan and clocking. Figures that come from a run
name it; runs are listed in runs/.

Data flow
---------

A bin arrives on the 128-bit splat stream as a header beat and one splat a beat.
The top writes it into one of two 256x128 staging SRAMs, alternating by bin,
and setup reads it back behind the write pointer, so a dense bin that follows a
sparse one starts before it has fully arrived. Setup computes the terms of each
splat at the bin origin and the broadcast unit sends them to all 16 tiles, with
a bin-end marker after the last splat. A tile offsets the terms to its subtile,
computes the 16 ellipse values and the coverage mask, and issues the covered
pixels to its E evaluators, E a cycle. The evaluators update the pixel-state
register file in a one-cycle loop. At the marker the tile copies its states
into one of two snapshot banks, divides them into RGBA8888 and drains them to
the top over 16 wires, half a pixel a cycle. The top assembles 8-pixel words,
stages them in one of two 64x256 SRAMs and sends them on the 256-bit pixel
stream.

=======  ====================  ===================================================================
level    unit                  content
=======  ====================  ===================================================================
top      ``ptr_splat_in``      stream input, header decode, staging writes, drop and bin counters
top      ``ptr_setup``         staging reads, culling, origin terms (pipelined multipliers)
top      ``ptr_broadcast``     broadcast registers, credit counters, snapshot counts, drain start
top      ``ptr_collect``       drain assembly and pixel SRAM writes
top      ``ptr_pixel_out``     pixel SRAM reads, output FIFO and stream
top      ``ptr_ring_top``      top ring node: status registers, ring side of the write hold
top      ``ptr_hold_control``  core side of the write hold, idle detection, reset settling
tile     ``ptr_tile_queue``    6-entry input queue and credit return
tile     ``ptr_cover``         subtile offset, 16 ellipse values, coverage mask, falloff index
tile     ``ptr_issue``         issue of covered pixels to the evaluators, marker admission
tile     ``ptr_evaluator``     weight, pixel depth, weighted colors (E copies)
tile     ``ptr_pixel_rf``      16 pixel states, E read and E write ports, one-cycle update
tile     ``ptr_resolve``       two snapshot banks, dividers, drain
tile     ``ptr_feedthrough``   130 registered bus bits on the ungated clock
tile     ``ptr_ring_node``     tile ring node: falloff curve, depth window, tile index
both     wrappers              ``ptr_clock_gate``, ``ptr_sync``, ``ptr_reset_sync``, SRAM wrappers
=======  ====================  ===================================================================

Word widths
-----------

The splat beat is exactly 128 bits. The terms that the tiles need are wider,
because the bin origin can be far from the splat center in sixteenths of a
pixel. We cull a splat whose offset DX0 or DY0 falls outside -1024 .. 1023,
which keeps every splat whose center lies within 48 pixels of the bin. Within
that range:

- ``A*DX0^2`` and ``C*DY0^2`` are below 2^32 and ``2*B*DX0*DY0`` lies within
  +-2^32, so Q0 after the shift by 8 lies in -2^24 .. 2^26 and needs 27 bits
- ``2*(A*DX0 + B*DY0)`` is below 2^24 in magnitude, so UX0 and UY0 after the
  shift by 4 need 21 bits
- ``DZDX*DX0 + DZDY*DY0`` is within +-2^20, so its share of Z0 is within
  +-65536 and Z0 needs 18 bits signed; clamping it at the origin would be wrong
  for a splat whose plane crosses zero inside the bin

With the conic (36 bits), the slopes (20) and the color (24), the broadcast word
is 167 bits. The per-pixel value ``q`` adds at most ``15*|UX0| + 15*|UY0|`` and
the quadratic terms, so 28 bits signed hold it exactly.

Cycle budget
------------

A splat costs ``ceil(k/E)`` cycles in a tile where it covers ``k`` pixels, and
at least one; a marker costs one. Every stage works on the next bin while the
current one drains, so the interval between bins is set by the slowest stage:
the tiles at ``ceil(16/E)*N + 1`` cycles, or the drain and the output at 32.

- A bin of 256 full-coverage splats takes 1,537 tile cycles against the
  specification's 6 x 256 + 40 = 1,576.
- Back-to-back empty bins are drain bound at 32 cycles. Each tile's second
  snapshot bank fills while the first drains, and ``snap_done`` lets the top
  schedule the next ``drain_start`` 32 cycles after the last, so the chain of
  registered hops (marker to snapshot, ``snap_done`` out of the tile and into
  the top, the count, ``drain_start`` out of the top and into the tile, bank
  read, divider, drain register, collect, SRAM write) is paid only once, at the
  first bin. The measured interval is in the workload run's
  ``bin_overhead_cycles`` figure.
- Bins of 256, 1 and 256 splats: the third bin is written into the staging SRAM
  that the first one used only after setup has read the first one out, while
  the tiles are still busy with it, so the tiles never wait.

The pixel SRAMs alternate by bin, two bins each. A drain writes one word a cycle
and cannot pause, so it has priority over the output's read, and a drain starts
only once the slot of its bin has been read out. With ``pixel_tready`` high the
output reads bin n from one SRAM while bin n+1 is written into the other, so
neither waits.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 GHz) drives everything but the ring. Each tile has one clock gate
for its core logic (the tile gate) and one for each evaluator. From release 2.0
the register banks that hold have gates of their own, in the tile and in the
top (section Release 2.0: clock gating). The 130 bus registers, the ring
registers and every west-edge port register sit on ungated branches, and the
tile gate's enable is built from those registers' valids, the queue, the
pipelines, the snapshot banks and the reset, so no word or pulse reaches a
stopped clock. Gates are the kit's ICG cell behind ``ptr_clock_gate``, with the
test enable tied to ``scan_en``.

``ring_clk`` (50 MHz) is asynchronous to ``clk``. It clocks the ring nodes and
the configuration registers.

============================  ============  ===============================================
crossing                      scheme        reason
============================  ============  ===============================================
hold request, ring to core    synchronizer  two flops (``ptr_sync``)
hold grant, core to ring      synchronizer  two flops (``ptr_sync``)
``rst_n``, ``ring_rst_n``     reset         ``ptr_reset_sync`` at the top, then registered
curve and depth window        static        written only while the core is held idle
top counters to the ring      qualified     read from two samples of the current grant that agree
============================  ============  ===============================================

Each reset is synchronized in the top and reaches every tile through one more
register and the tile's pin register. The top ring node's reset has extra
stages, so every tile node leaves ring reset before the top node, and no ring
word can reach a node still in reset.

Scan
----

Full scan with synchronous resets. Flops are mapped to the kit's DFFHQN and
swapped for SDFH after the floorplan, and the chains are stitched by location
after the first global placement. Each clock's flops are cut into bands from
north to south, one chain a band, so that every chain starts and ends at the
west edge, where its ports are. At the top each band is walked in stripes west
to east and back. In the tile each band is walked one clock branch at a time
(the ungated ``clk`` or the output of one of its 31 gates), each branch in
stripes of its own, because a chain that changes branch between neighbours
sees the difference of their leaf insertions and needs hold buffers there. The
branches overlap across most of the tile's height, so a branch that crosses a
band edge is split there, and the chains stay balanced bands. About 30 hops
between branches remain in each ``clk`` chain, and hold repair covers them
without lockup latches. Each tile has four chains on ``clk`` and one on
``ring_clk``. The top has three chains of its own on ``clk`` and one on
``ring_clk`` beside the 80 tile chains that it brings out. No chain exceeds
2,000 flops or mixes clocks. In shift mode both clocks run at 100 MHz with
``scan_en`` held high.

Timing plan
-----------

The pixel-state loop is one cycle by architecture, because consecutive splats
can update the same pixel back to back. The evaluators deliver a registered
one-hot address and precompute ``z + DW`` and ``z - DW``, so the loop holds no
decoder and no adder in the depth compare. Budget at SS: clock to Q 85 ps,
16:1 AND-OR read mux 100 ps, depth compares in parallel with the saturating adds
300 ps, action select and write mux 100 ps, setup, uncertainty and derate
120 ps, about 700 to 750 ps of 1,000.

The bus has one register a tile at mid-height of the feedthrough corridor, so
each segment is half a tile plus a channel, and the latency is 4 cycles in
every column against the specification's 5.

Every tile port is registered next to its pin, so every path between the levels
is flop to flop. The broadcast runs from the top's two broadcast registers (one
for tile rows 0 and 1, one for rows 2 and 3) to 8 tile pins each, over up to
about 450 um with repeaters in the channels. We split each such path as input
delay 60% of the period at the tile (the top's share) and output delay 70% (the
tile's clock to Q and pin wire within 30%). The bus ports use the same split.

The multiplier chains in setup are pipelined so that placed slack at SS, with
scan flops, clock gates, OCV and uncertainty in, is within 5% of the period. We
map with LVT first and use SLVT only where slack needs it, within the
specification's 32% of cells.

Floorplan
---------

Tile. The tile is square at 52% starting utilization and routes on M1 to M6. The
broadcast, drain, ring, scan, strap and reset pins are on the west edge, facing
the top's spine. The queue, cover and issue logic sit along the west side, the
evaluators and the register file in the middle and the resolve unit back by the
west edge. The feedthrough corridor is a band on the east side with the bus
pins on M5, about 20 um wide, away from the register file's read muxes, and its
130 flops are fenced at mid-height. North and south bus pins share their x
offsets.

The side was derived from the synthesized cell area of release 1.0, and has
been fixed since. The specification's 52% is a starting utilization, so we
measure it on the netlist from which the floorplan is made, the synthesized
one. Scan flops are swapped in only after the floorplan, and the clock tree,
repair and hold buffers come later still. These grow the cells within the
outline that the start fixed, which is the growth a starting figure leaves room
for. Measured on the scan netlist instead, the same
figure would give a larger tile (97.74 um) for logic that the synthesized
netlist already describes. At 52%, 4,236.7 um2 of cells (tile-synth-1) needs a
core of 8,147.5 um2, or 90.26 um square. This rounds up to 90.72 um, an even
number of 0.27 um rows so that both core edges sit on a VSS rail, and the core
inset of 1.08 um on each side makes the die 92.88 um square (8,626.7 um2). The
floorplan therefore starts at 51.5% of the synthesized cells and at 57.1% once
the scan flops are swapped in (tile-place-1). This is the outline fixed at RTL
freeze, within the specification's 8,540 to 8,720 um2.

Release 2.0 keeps this core and the tile's pins. The floorplan script takes the
core side as a setting (90.72 um, which it checks to be a whole number of row
pairs) and no longer derives it from the area, and the floorplan check holds
the synthesized area to 52% +/- 2% of the core. The gated RTL synthesizes to
4,278.1 um2, 52.0% of the 8,230.1 um2 core. That is 1.6 um2 below the step at
4,279.7 um2, past which a derived core would grow by two rows to 91.26 um and
the die to 93.42 um (8,727 um2), outside the specification's outline, and the
pins, the fence and the top's tile pitch would all move.

Top. The 16 tiles are placed in a 4x4 array at a pitch of the tile side plus a
10 um channel, with 10 um margins to the north and south die edges. West of the
array is a column about 70 um wide: the two staging SRAMs in the north half by
the splat pins, the two pixel SRAMs in the south half with the pixel pins and
the output unit between them, all mirrored so that their pin edge faces east
toward the spine logic between them and the array. ``isp_bus_in`` pins sit on the north die edge directly above each
column's tile pins and ``isp_bus_out`` directly below on the south edge.

Over a tile the top has only M7, which is vertical, so every east-west top
signal runs in the three channels between tile rows or in the two margins. A
10 um channel holds 277 M2 tracks, 208 M4 tracks and 156 M6 tracks, about 640
in all. The broadcast copies (167 bits and their valid and end) use the
channels between rows 0 and 1 and between rows 2 and 3, and the drains (17
wires a tile, with ``snap_done`` and ``bcast_credit``) use the margins for rows
0 and 3 and the middle channel for rows 1 and 2.

The macros sit on the common grid of the M4 to M7 tracks (0.192 um), and the
die on the common grid of that and the M8 and M9 pitch. The tile pitch is
the side plus the widest channel that the grid allows, 92.88 + 9.84 = 102.72
um, so the array is 3 x 102.72 + 92.88 = 401.04 um on each side. The die is
then

- wide: the spine column of 70.08 um, the array and the east margin of 10 um,
  rounded up to the die grid, 481.92 um;
- high: the array with 10 um margins north and south, rounded up to the die
  grid, 421.44 um, with the array centred (margins 10.18 and 10.22 um).

That is 203,100 um2, the outline fixed at RTL freeze, within the
specification's 205,000 um2.

Each broadcast copy's registers, with the enable gate in front of each, are
placed in a region at the west end of its channel, and the first 30 um of every
channel are kept free of spine logic, because the spine's cells packed into the
channel mouths overflowed the channel between rows 2 and 3 (416 wires at 122%)
in the first placements (top-place-05). From release 2.0 the clock gate of
each copy's data registers is placed in that copy's region too, so that its
gated clock stays in the channel and does not run from the middle region. The
272 registers of the collect unit that take the tiles' drains sit in a region
of their own west of the lower copy, because left free the placer pulled those of the eastern tiles into that
channel. The pixel ports sit between the two pixel memories, so that each
memory's read data runs straight to the output unit and not past the other
memory's pin edge. The global route of this floorplan ends with two tracks
over the router's adjusted capacity, at the pin edge of the lower pixel memory
and at the north-west corner of tile (3,0), and the detailed route is clean
(top-grt-02). The floorplan sets no clock latency on the tile
pins, since the timer already takes the tiles' insertion from their views.

Power and clock distribution
----------------------------

- Tile grid: M1 and M2 rails, M5 vertical and M6 horizontal straps, power pins
  on the M6 straps.
- Top grid: the same in the spine, and M8 horizontal and M9 vertical straps
  over the whole die, joined to the tiles' M6 pins and the SRAMs' M4 pins by
  via stacks with the cut pitches that the ASAP7 rules need.
- The sign-off's resistances give M7 to M9 about 0.4 ohm a square, no better
  than M5, so the M8 and M9 mesh is as dense as their rules allow: 1.9 um
  straps at 6.25 um (an eighth of the bump pitch), 1.2 um apart, which covers
  30% of each layer for each rail. A VSS strap lies under the centre of every
  VSS bump, so a VSS pad lands on three straps and a VDD pad on two. The mesh
  starts a pitch from the south and west die edges.
- Outside the tiles the cells sit in bands (the margins and the channels
  between tile rows). Their rails, about 30 ohm/um for M1 and M2 together,
  reach M5 stubs at the spine's 5.4 um pitch, which stop at the tiles, and an
  M6 pair along each band joins the stubs to the channel and spine M7 straps.
  In the bus corridors M5 is taken by the bus wires, so M3 stubs lead the
  rails to an M4 pair, which crosses the corridor to the M5 stubs beside it.
  Each M4 strap is centred on a rail of its own net, because a strap beside a
  rail of the other net left its vias 70 nm from the strap, under the router's
  72 nm spacing.
- Static IR drop is within 3% per rail, shared as 1.0% inside a tile and 2.0%
  in the top, because the drops of the two levels add. The top is fed at the
  SoC's bumps, taken at a 50 um pitch for each rail with a 16 um pad, VDD at
  (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die's
  origin. The sign-off configuration lists three points on each M9 strap under
  a pad as sources. SRAMs count at 6 mW (256x128) and 7 mW (64x256) on top of
  their own views' power, and each tile at its own sign-off run's power.
- The drop is largest at the south-west pixel SRAM, the block's largest single
  load (about 9.8 mW) and 41 um from the nearest VSS bump. In trials on the
  routed database, ideal M8 and M9 took its drop from 24 mV to 5 mV, which is
  why the mesh density counts most there.
- The core clock is distributed by a tree from the ``clk`` pin to the 16 tile
  clock pins and the spine, with the spine's registers and the SRAMs balanced
  to the tiles' internal latency from their timing views. Skew across tiles and
  top must stay within 100 ps.

Verification
------------

- The interface specification and the Python reference model (model/) come
  first, bit-exact for the arithmetic and the pixel order.
- The top-level testbench (tb/) is self-checking against its own reference
  functions and against vectors made by the model. It has 12 runs, listed in
  tb/README.rst.
- The workload run prints ``bin_overhead_cycles``, ``bus_latency_cycles`` and
  ``bus_latency_spread_cycles``, which the sign-off goals judge.
- Our own scripts cover the floorplan and scan targets, the scan shift through
  every chain, the clock gates' scan connection, the four-state reset check,
  flat timing across the hierarchy, clock skew across levels, the register
  file's share of tile area and the Vt mix.

RTL freeze
----------

The RTL is frozen at commit 5f43621, the state that the tile's whole sign-off
run and the top's routed layout were built from, with line and branch coverage
of 100% at both levels. A later RTL change needs a reason from a report, a
review or a failing test. The RTL of release 2.0 changes for the power goals
that the locked limits add for it (section Release 2.0: clock gating).

ECO 1 (release 1.1)
-------------------

After release 1.0 the update rule changed: a covered pixel with ``w = 0`` leaves
its state unchanged. We made the change as an ECO, so 1.0 stayed buildable and
signed off as it was.

- The RTL, model, vectors and testbench of 1.0 were not edited. ``eco/eco1/``
  held two patches, one for the RTL and one for the model, vectors and bench,
  and make applied both to a copy in ``build/eco1/src``.
- The change sits at its cause, outside the one-cycle pixel-state loop. Stage 3
  of each evaluator loads its select register with ``stage2_select`` only when
  ``stage2_weight`` is not zero, and the slot's valid bit is left as it is, so
  the issue order and the pipeline occupancy do not change. A gate on the
  register file's write enable would have sat after the depth compare in the
  loop.
- The patched RTL was synthesized with the release's script, and the registers
  whose next state changes were found by comparing the two netlists. Only their
  new fan-in, less what the layout already held, went into the released routed
  tile: placed in free sites with every cell fixed, the touched nets routed
  again, then filled.
- The tile kept its pins and outline, so the top was not laid out again. Its
  netlist and layout stayed as released, and its GDS and Liberty views were
  made again around the ECO tile.
- Each level had its own sign-off configuration with the same locked limits,
  a ``[frozen]`` table that started from the released DEF, and goals for the
  cells that the ECO could add, remove, move or resize.

For release 2.0 the change was folded into the mainline, so ``rtl/``,
``model/``, ``tb/`` and ``tests/`` carry the function of 1.1, and the patches,
the copy and the ECO configurations were removed. Release 1.0 is rebuilt from
commit 772f51f and release 1.1 from commit d180a68.

Release 2.0: clock gating
-------------------------

Release 2.0 keeps the function of 1.1, every pin, both outlines and
floorplans, the clocks, the modes, the port budgets and every limit, and lowers
the power on the sustained workload. The locked limits add goals of 9.5 mW a
tile and 205 mW for the block. In 1.1 the tile gate closed only in the 11% of
cycles in which a tile had nothing in flight, so nearly every register was
clocked in every cycle although most of them held their value, and a flop that
holds still draws 1.15 fJ a clock edge (power-01). Release 2.0 gates the clocks
of the register banks that hold, each gate keyed to the load of its own
registers.

Tile gates
~~~~~~~~~~

The tile adds 27 gates to the tile gate and the three evaluator gates of 1.0.
Every enable below also has the reset term.

=========================================  =====  ==========  =====================================================
gate                                       gates  flops each  enable
=========================================  =====  ==========  =====================================================
``u_resolve.g_bank[b].u_bank_gate``        2      976         ``snapshot && write_bank == b``
``u_pixel_rf.g_entry[n].u_entry_gate``     16     76          OR over the evaluators of ``update_select[e][n]``
``u_queue.g_entry[i].u_entry_gate``        5      168         ``to_storage && write_pointer == i``
``u_queue.u_head_gate``                    1      168         ``from_storage || (head_load && push_valid)``
``u_cover.u_stage1_gate``                  1      172         ``stage1_ready && in_valid``
``u_cover.u_stage2_gate``                  1      287         ``stage2_ready && stage1_valid``
``u_issue.u_splat_gate``                   1      128         ``in_ready && in_valid``
=========================================  =====  ==========  =====================================================

A snapshot bank holds 976 flops (16 valid bits, 16 weights of 12 bits and 16
x 3 color sums of 16 bits). The 27 gates cover 4,763 flops.

Each new gate takes the ungated core clock, not the tile gate's output. Every
load of its registers keeps the tile gate open anyway, and with one gate level
on every branch the tree stays shallow. The tile's clock branches are:

=============================  ======  ==================================================
branch                         flops   registers
=============================  ======  ==================================================
``clk``, ungated               320     pin registers (190), ``u_feedthrough`` (130)
``ring_clk``                   211     ``u_ring_node``
``u_tile_gate``                279     valid, pointer and control registers of the queue,
                                       cover, issue, register file and resolve units
evaluator gates (3)            260     each its evaluator
new gates (27)                 4,763   the banks in the table above
=============================  ======  ==================================================

The counts add up to the 6,353 flops of the tile, and the 5,822 behind its 31
gates are the figure that the gate check finds in the layout.

The register file's entry gate opens on the registered select alone. Each
select bit is the output of an evaluator's stage-3 select register, which ECO 1
already masks with the weight, so no gate enters the one-cycle pixel-state
loop. The entry's write enable (``hit``) stays in the data path, because an
update that the depth window rejects opens the gate and must still hold the
entry. The 16 valid bits stay on the tile clock, because the snapshot clears
all of them in one cycle.

Top gates
~~~~~~~~~

The top had no clock gate before 2.0. Its 18 gates all take the ungated
``clk``.

==========================================  =====  ==========  =================================================
gate                                        gates  flops each  enable
==========================================  =====  ==========  =================================================
``u_splat_in.u_beat_gate``                  1      128         ``beat_load``
``u_splat_in.u_skid_gate``                  1      128         ``!skid_valid``
``u_setup.u_s0_gate``                       1      25          ``issue_read``
``u_setup.u_s2_gate``                       1      144         ``s1_valid && !s1_end``
``u_setup.u_s3_gate``                       1      118         ``s2_valid && !s2_end``
``u_setup.u_s4_gate``                       1      252         ``s3_valid && !s3_end``
``u_setup.u_s5_gate``                       1      168         ``s4_valid && !s4_end``
``u_setup.u_s6_gate``                       1      210         ``s5_valid && !s5_end``
``u_setup.g_entry[i].u_entry_gate``         8      167         write of FIFO entry ``i``
``u_broadcast.g_copy[c].u_data_gate``       2      167         ``word_take``
==========================================  =====  ==========  =================================================

The 18 gates cover 2,843 flops. Header beats and bin-end markers move through
the same registers as splats, so no gate is keyed to splats alone. The beat and
skid gates open for headers, the FIFO's end bits and the valid and end bits of
every stage stay on the ungated clock, and ``word_take`` is high for markers
too. The cull term is left out of the stage-3 gate's enable to keep the offset
subtractors off the gate's setup path. A culled splat opens that gate for one
cycle, and the stage's registers keep ``~cull`` in their own enable, so they
load nothing. Each broadcast copy's data gate is placed in its copy's region
(section Floorplan).

Rules
~~~~~

- Every gate is written in the RTL through ``ptr_clock_gate``. Synthesis infers
  no clock gates and keeps the ICG cells out of mapping, because an inferred
  gate would have its test enable tied off.
- Every enable has the reset term (``|| !rst_n``), so every gate is open while
  the core is in reset, as the gates of 1.0 are.
- Every gate has ``test_enable = scan_en``, so every gate is open in shift, and
  every register behind a gate is a scan flop in a chain. The gate check
  (``make gates-tile gates-top``) holds both on the layouts. It counts 31 gates
  and 5,822 registers behind them in the tile, all in chains.
- Every register behind a gate keeps its own load enable in the RTL. A gate held
  open then changes no register, the mutant that holds it open is equivalent,
  and the enable muxes keep the synthesized area, and so the outline, where it
  was.
- Valid, end, pointer, counter and credit bits get no gate of their own. In
  the top they stay on the ungated clock, and in the tile on the tile gate's
  branch.

Two groups of registers are not gated. The 130 bus feedthrough registers stay on
the ungated core clock, as the specification requires. The ring's configuration
registers run on ``ring_clk`` at 50 MHz, where their clock power is negligible
(0.014 mW a tile in 1.1, power-01). The top's collect and pixel output registers
are also left ungated, since power-01 puts their saving at 1.8 to 2.6 mW, which
the goals do not need.

Enable timing
~~~~~~~~~~~~~

A gate's clock pin sits ahead of its registers on the tree, so its enable has
less of the cycle than their data, and an ICG's enable setup at SS is 41 to
46 ps against 20 to 25 ps for a flop's D. The queue, cover and issue enables
come from the issue stage's ready chain. The stage reports of both levels give
the enable endpoints on their own. On the routed 2.0 layouts:

=======  ====================  ===================
level    enable setup at SS    enable hold
=======  ====================  ===================
tile     +208.3 ps             +76.9 ps
top      +169.0 ps             +96.4 ps
=======  ====================  ===================

Layout
~~~~~~

The tile keeps the 90.72 um core and 92.88 um die of 1.1 and its pins, because
the top's array, pins and floorplan follow from them and a derived side could
step out of the locked outline (section Floorplan). The top's floorplan is that
of 1.1, with the broadcast gates added to their regions. The gated branches
made the hold buffers of the tile rise from 1,398 to 3,547.

==============================  =================  =================
figure                          1.1 (signoff-04)   2.0 (power-02, top release-03)
==============================  =================  =================
tile setup at SS                +40.7 ps           +28.3 ps
tile hold at FF                 +9.0 ps            +7.75 ps
tile clock latency at SS        171.5 ps           181.5 ps
tile placed cells               32,227             35,832
tile hold buffers               1,398              3,547
tile static IR drop             0.35%              0.32%
top setup at SS                 +37.1 ps           +19.4 ps
top hold at FF                  +17.9 ps           +25.3 ps
==============================  =================  =================

In power-02 the clock skew inside the tile is 15.2 ps at SS and the tile's
placed cell area 5,292.3 um2. Skew across the tiles and the top is 77.2 ps at
SS and 48.2 ps at FF in release-03, against 100 ps.

Power budget
~~~~~~~~~~~~

Figures are on the sustained workload at TT. Those of 1.1 come from power-01
(the signoff-04 runs), those of 2.0 from power-02, a sign-off run of the 2.0
layouts made during development. Units are first-level instances, so the rows
other than ``u_pixel_rf`` hold only their flops and gates, and their logic lies
in the row of other cells.

===============================================  ===================  ===================
tile unit or cells                               1.1, mW              2.0, mW
===============================================  ===================  ===================
``u_pixel_rf``                                   2.459                1.48
clock tree                                       2.758                1.20
other cells of the level                         0.679                0.72
repair and hold buffers                          0.505                0.51
``u_feedthrough``                                0.328                0.38
evaluators, each                                 0.311 to 0.315       0.31
``u_resolve``                                    2.287                0.31
pin registers                                    0.267                0.25
``u_cover``                                      0.572                0.21
``u_queue``                                      1.115                0.15
``u_issue``                                      0.180                0.09
port buffers, ``u_ring_node``, ``u_tile_gate``   0.393                0.37
total                                            12.485               6.60
===============================================  ===================  ===================

The 2.0 figure of the second last row is the total less the rows above it.

==============  ===========  ===========
tile group      1.1, mW      2.0, mW
==============  ===========  ===========
internal        8.657        3.83
switching       3.764        2.69
leakage         0.063        0.09
clock           2.807        1.33
sequential      6.996        2.53
combinational   2.682        2.74
==============  ===========  ===========

==================  ===========  ===========  ======
figure              1.1, mW      2.0, mW      goal
==================  ===========  ===========  ======
tile                12.485       6.60         9.5
top's own share     51.31        48.05
block               251.06       153.67       205
==================  ===========  ===========  ======

The top's own share is the block less 16 tiles. The tile is 0.1 mW below the
low end of the estimate in power-01 (6.7 to 8.4 mW), and the top's own share
lies within it (47.3 to 48.7 mW). The largest falls are in the snapshot banks
(``u_resolve``), the clock tree, the register file and the queue. The block figure
includes the memories' typical-only views and the specification's 6 and 7 mW
for them, so it is an estimate.

Release 2.1: the tape-out base
------------------------------

Release 2.1 keeps the function and RTL of 2.0, every pin, both outlines and
floorplans, the clocks, the modes, the port budgets, the locked limits and the
power goals. Only the implementation of both levels changes, in four places:
the order of the scan chains, the top's clock tree and hold repair with the
inputs' hold budget, the top's global route (still open), and a reserve of
spare cells at both levels for a later metal-only change. The cells of 2.0
were counted by kind first (base-01).

Scan chains by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels now stitch each band one clock branch at a time (section Scan).
In 2.0 the tile's chains hopped between branches 825 to 1,042 times each, and
2,757 of the tile's 3,547 hold buffers sat on those hops. In 2.1 the ``clk``
chains of the tile hop 27 to 31 times each, and hold repair covers the hops
without lockup latches, whose latch models the scan shift check and the gate
check would not accept. The chain count, the length bound, the ports and the
bands stay as they were.

Port budgets, hold margin and the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers. The SDC picks
the register nearest that mean when it is read and sets the delays against its
arrival, so the register depends on the parasitics loaded at that moment. The
flow's repair after the clock tree, the stage reports and the flat timing
session read the constraints before the parasitics, and in flat timing at FF
the register chosen was a tile register 21 ps before the mean. That made most
of the 26 ps by which flat timing read the bus entry worse than the top's own
timing in 2.0 (run top-hold-01). Every session now reads the parasitics first,
as sign-off does.

Two differences remain, and both concern the inputs alone. Through the tiles'
views the mean covers only the top's own registers, which are clocked 6 ps
later than the tiles' at FF, and an integrator who reads the block's Liberty
view times the inputs against its earliest register insertion, 18 ps before
the mean. Every input's hold budget therefore leads the mean by 25 ps (a ring
chain's scan input held by 0.3 ps flat at 20 ps). The lead only tightens the
specification's budget, and it adds hold buffers on the input paths alone.

With the inputs covered on their own, the top's hold margin returns from 35 to
10 ps, the tile's value, and the skew bound of the top's tree from 25 to 60 ps.
Of the bounds tried (25, 40 and 60 ps), 60 ps gave the fewest cells, the most
setup slack and the least skew across tiles and top, while at 25 ps flat
timing missed hold on the scan inputs into the tiles.

Global route of the top
~~~~~~~~~~~~~~~~~~~~~~~

The broadcast channels carry about 2.5 wires for each of the 130 broadcast
bits, because the buffering made at placement splits each bit's net into
parallel trunks for the two tile rows that it feeds. M2, M4 and M6 of both
channels are 85 to 100% taken from the spine to tile column 2, and the
overflow sits at the column-1 crossings, where each bit also turns into the
west pins of two tiles. Across the layouts of top-grt-04 the count moved
between 3 and 26 tracks with the tree alone, keep-outs at the crossings piled
the repeaters at their edges, and keeping the broadcast nets as placed left
the count where it was. Keeping none of the buffers that timing-driven
placement makes only moved the same buffering to the repair after placement,
and the count rose to 17 tracks. The detailed router ends with no violation. The item
stays open in the pending list, and a broadcast distribution built by a
script of its own, one trunk a bit with a branch at every column, is the
change that the count points to.

Figures
~~~~~~~

From the clean-clone rebuild of release-04 and its own checks, with the cell
counts of base-01:

====================================  ================  ================
figure                                2.0               2.1
====================================  ================  ================
tile power on the workload, TT        6.60 mW           6.30 mW
block power on the workload, TT       153.67 mW         148.95 mW
tile setup at SS / hold at FF         +28.3 / +7.8      +35.8 / +8.1
top setup at SS / hold at FF          +19.4 / +25.3     +50.6 / +7.8
flat setup at SS / hold at FF         +18.8 / +7.8      +31.6 / +5.6
skew across tiles and top, SS / FF    77.2 / 48.2       80.9 / 53.3
tile placed cells / hold buffers      35,832 / 3,547    33,675 / 1,025
top placed cells / hold buffers       48,733 / 15,923   40,127 / 6,855
top global route overflow             8 tracks          1 track
====================================  ================  ================

The power of 2.1 is judged against 2.0's with a tolerance of 1%, so at most
6.67 mW a tile and 155.2 mW for the block, both far under the specification's
9.5 and 205 mW. The workload and its activity are fixed, and two 2.0 layouts
of one RTL (signoff-05 and release-03) differed by 0.23 mW at the block
(0.15%), so 1% is several times the noise that we have seen. Both levels of
2.1 came out below 2.0 itself, at 6.30 and 148.95 mW.

Spare cells
~~~~~~~~~~~

Each level has a reserve of spare cells, about 1% of its placed cells, in
clusters spread over its units and fixed before the main placement (section
Spare cells).

Spare cells
-----------

Release 2.1 gives each level a reserve of spare cells, about 1% of its placed
cells, so that a later fix can be made in the metal layers alone. The spares
sit in clusters of 13 LVT cells, spread over the placed logic by unit and
weighted toward the units most likely to change.

=================  =========  =============================================
cell               a cluster  inputs
=================  =========  =============================================
``TIELOx1``        1          drives the other inputs and the flop's ``D``
``TIEHIx1``        1          drives the NAND and AOI inputs
``INVx2``          2          tied low
``NAND2x1``        2          tied high
``NOR2x1``         2          tied low
``AOI21x1``        1          tied high
``OAI21x1``        1          tied low
``XOR2x1``         1          tied low
``BUFx2``          1          tied low
``SDFHx1``         1          ``D`` tied low, ``SE`` on ``scan_en``, in a chain
=================  =========  =============================================

Every output but the flop's is open. Cells are named
``spare_LEVEL_NN_KIND`` (``spare_tile_03_nand2_1``, ``spare_top_12_sdfh``).

The spare flops of a level are clocked from ``clk`` through one spare clock
gate (``spare_tile_gate``, ``spare_top_gate``, an ``ICGx1``) whose ``ENA`` is
tied low and whose ``SE`` is on ``scan_en``. The gate keeps their clock still
in functional mode and opens in shift, so the spare flops shift with their
chains and need no lockup latch. A change that uses a spare flop also drives
the gate's enable or moves the flop to a functional clock. The timer reads the
tied enable as a stopped clock in shift too, so both modes' constraints take
the enable as high, and the spare flops and the chain stage after each are
timed as a change will use them.

Placement
~~~~~~~~~

The spare flops, their low ties and the gate join the netlist right after
synthesis, so that the equivalence check pairs each of them. The floorplan
keeps them through its dead-logic removal. After the first placement without
timing, ``flow/spares.tcl`` takes each unit's registers by their instance
names, shares the clusters out by weight times register count, and cuts each
unit's region in two across its longer side until every part holds one
cluster. Each cluster goes to the part's median, on the nearest free row run,
and is fixed there before the main placement. Spares stay out of fixed cells,
every blockage and every region (the tile's feedthrough fence, the top's
broadcast and drain regions) and, at the top, out of the box of the tile array
with its channels. Logic and ties are kept from repair. The flops and the gate
are not, because the tree builder could not hang them on its tree, but their
places stay fixed.

==================================  ======  ========  ========  ======
level                               weight  clusters  cells     share
==================================  ======  ========  ========  ======
tile: evaluators                    6       10
tile: ``u_resolve``                 2       9
tile: ``u_pixel_rf``                2       5
tile: other units                   1       4
tile: ``u_feedthrough``             0       0
tile, with the gate and its tie             28        366       1.0%
top: ``u_setup``                    2       19
top: ``u_pixel_out``                2       8
top: ``u_splat_in``                 4       6
top: other units                    1       4
top: ``u_broadcast``                0       0
top, with the gate and its tie              37        483       1.0%
==================================  ======  ========  ========  ======

The other units' clusters went to ``u_queue`` (3) and ``u_cover`` (1) in the
tile and to ``u_collect`` (4) in the top. The shares are of the final cells
(36,466 in the tile and 50,433 in the top, spares-01). The own check ``make spares-tile spares-top`` counts the spares by
type and cluster and holds them to this section.

Release 2.2: ECO 2, transparent pixels
--------------------------------------

From release 2.2 a valid pixel state with a weight sum ``W`` of 1 to 7 leaves
as the empty pixel, as an invalid state does (interface specification, section
Resolve and pixel format). In the resolve unit the blank term
``!valid || W == 0`` became ``!valid || W[11:3] == 0``, one term of the last
stage before the drain port registers, in the tile alone and outside the
pixel-state loop. Release 2.2 made it in the metal layers of the 2.1 tile: three
pins of the zero detect's five-input AND were tied to the tie-high of the
nearest ``u_resolve`` spare cluster and four nets were routed again on M2 to
M4, with no cell added, removed, resized or moved, and the top kept its 2.1
layout. The stage's scripts (``flow/eco/``), patches (``eco/eco2/``) and
configurations (``signoff/ptr_tile_eco2.toml``, ``signoff/ptr_top_eco2.toml``,
``designs/ptr_*_eco2.json``) run at commit 9014cf0. From release 2.3 the rule
stands in the RTL and both levels are laid out from it.

Figures
~~~~~~~

From the clean-clone rebuild of release-05 and its own checks:

====================================  ================  ================
figure                                2.1               2.2
====================================  ================  ================
tile power on the workload, TT        6.2975 mW         6.2976 mW
block power on the workload, TT       148.955 mW        148.96 mW
tile setup at SS / hold at FF         +35.8 / +8.1      +35.9 / +7.6
top setup at SS / hold at FF          +50.6 / +7.8      +50.6 / +7.8
flat setup at SS / hold at FF         +31.6 / +5.6      +32.5 / +5.6
skew across tiles and top, SS / FF    80.9 / 53.3       80.9 / 53.3
cells changed, tile and top           n/a               0 and 0
nets routed again, tile and top       n/a               4 and 0
====================================  ================  ================

The record check judged every figure of both ECO configurations against
those written at signoff-07 (19 of 19 items at each level). The tile's hold
moved by 0.6 ps on the same path, through the reference register
of its input budget alone (eco2-tile-01).

Release 2.3: port repairs
-------------------------

Release 2.3 repairs three rules at the ports of the top (interface
specification, sections Splat stream, Resets and Write hold), and the tile's
RTL is 2.2's. The specification's throughput bound now counts the dropped
splats, ``ceil(16/E)*N + D + 40`` for N kept and D dropped, since the input
takes each beat in a cycle of its own: a bin is input bound once D exceeds
``(ceil(16/E) - 1)*N``. This bound held in 2.2 as well, and the requirement's
6N + 40, in which N counts every splat of the bin, holds in both.

- **Splats past the 256th.** In 2.2 a splat past the 256th of its bin passed
  through the port register and the skid register like a kept one, so it
  waited while the two kept splats ahead of it waited for their staging writes,
  which lose every cycle to setup's reads of the same SRAM. ``ptr_splat_in`` now
  counts the splats of the bin at the port (``port_count``, 9 bits). A splat
  taken with the count at 256 is counted in the drop counter and discarded at
  the port, and ``splat_tready`` is high for it whatever the skid holds. A
  dropped last beat sets ``end_pending``, and the write stage closes the bin
  (``bin_complete``, next slot) as soon as its beat register is empty. The next
  header waits while ``end_pending`` is set, so the bin end always comes first.
  The cost is 10 flops, a 9-bit incrementer and two 9-bit compares, less the
  write stage's compare, and no stage is added.
- **The core reset edge.** ``splat_tready`` and ``pixel_tvalid`` are now their
  port registers ANDed with the synchronized core reset, so both fall in the
  cycle in which the reset takes effect, when the logic behind them executes
  its reset, and not a cycle later. The AND sits between the registers and the
  pins, inside the output budgets of 400 and 500 ps. The ring ports keep their
  registers alone: the top ring node enters reset three ring cycles after its
  port register, so a word taken at that edge reaches a node that is not in
  reset.
- **Counters under the hold.** A core reset clears the grant and the counters
  at one ``clk`` edge. In ``HELD`` the top ring node now takes a word that
  needs the hold only while the synchronized grant is high. Such a word taken
  after the grant has fallen is kept and waits as in ``WAIT``, with
  ``ring_in_ready`` low, until the core grants again after its reset, or is
  refused 1,024 ring cycles after it was kept. Reads in the middle of a hold
  came from two agreeing samples of the counters; the read path at the start
  of a hold is release 2.4's.

Both levels are laid out again by the release flow, the tile from the folded
2.2 RTL and the top from the repaired RTL, with the floorplans, constraints,
spare cells and scripts of 2.1. The bench keeps its 12 runs, which is the most
that the sign-off command takes, so each repair is tested by a phase added to
the run of its kind and by monitors that check every run (tb/README.rst).

Figures
~~~~~~~

From the clean-clone rebuild of release-06 and its own checks:

====================================  ================  ================
figure                                2.2               2.3
====================================  ================  ================
tile power on the workload, TT        6.2976 mW         6.3469 mW
block power on the workload, TT       148.96 mW         149.34 mW
tile setup at SS / hold at FF         +35.9 / +7.6      +26.1 / +9.5
top setup at SS / hold at FF          +50.6 / +7.8      +54.5 / +9.0
flat setup at SS / hold at FF         +32.5 / +5.6      +17.0 / +9.0
skew across tiles and top, SS / FF    80.9 / 53.3       71.6 / 38.5
top synthesized cells                 19,624            20,082
top placed cells, spares included     40,127            39,945
====================================  ================  ================

The flat hold of 2.3 needed the ring_clk hold repair of top-hold-02, since the
counter samples deepened the top node's tree on ``ring_clk``.

Release 2.4: counter reads at the start of a hold
-------------------------------------------------

Release 2.4 changes one rule of the top ring node (interface specification,
section Write hold), and the tile is 2.3's. A core reset under the hold clears
the counters at a ``clk`` edge that the ring side cannot see in time: the grant
synchronizer can show the grant high at up to three ring edges after the
clear, and a reset of the minimum 4 cycles may not show at all. In 2.3 a node
0 read that entered from ``WAIT``, such as the read that opens a hold, and one
taken in ``HELD`` before two samples of the current hold existed, loaded
``ring_tx_data`` from the counters themselves, at a ring edge that the clear
can meet.

- The node samples both counters at every ring edge under the synchronized
  grant (``status_sample`` and ``status_prior``) and counts the samples of the
  current grant (``grant_samples``, up to 2, cleared while the grant is low).
  The samples are ready when two exist and agree. A low grant that no ring
  edge sees does not end the count, and the samples then tell the clear.
- A node 0 read enters the ring only when the samples are ready. A kept read
  stays in ``WAIT`` while the grant is high and the samples are not, and a node
  0 read taken in ``HELD`` before they are goes to ``WAIT`` as a word does when
  the grant has fallen. Writes enter as before. A kept word that has not
  entered 1,024 ring cycles after it was kept is refused, as before.
- The read data come from ``status_sample`` alone, so no ring register loads
  from the counters, and the counters reach the ring only through the sample
  flops.

Two agreeing samples are clean for these reasons:

- Each sample has a ring cycle (20 ns) to settle before it is compared or read.
- Under the grant the counters change only at a clear. After a reset the core
  grants again at once while the request stands, so it takes no header and
  drops no splat.
- A sample that met the clear settles to the count, to 0 or to a mix of their
  bits. The sample before it was taken a ring cycle earlier, so the two agree
  only at the count, or at 0 once both follow the clear.

The cost is two flops and a 2-bit compare, less the 32-bit multiplexer that
chose between the samples and the counters. A kept node 0 read enters at the
third ring edge of the synchronized grant instead of the first, 40 ns later,
and a read that follows a clear under the hold waits up to two more ring cycles
while the synchronized grant stays high, or for the third ring edge of the
core's next grant once it has fallen. The hold run of the bench gains a phase
that sweeps a core reset across the grant of holds that open with two counter
reads, with a monitor that fails a read which returns a counter value taken
less than a ring cycle before it entered (tb/README.rst).

The top's flow also gives each broadcast bit one buffer chain for each tile
row before the clock tree (``flow/ptr_top/broadcast_trunks.tcl``). A tile's
``bcast_*`` pins sit at the north end of its west edge, so each row is fed from
the channel or margin north of it, and each chain has one BUFx6f beside each
tile's pin. The repair's trees had split every bit into about 2.5 nets in the
channels, and the crossings of the broadcast channels with the column
channels overflowed (top-grt-05).

Figures
~~~~~~~

From the clean-clone rebuild of release-07 and its own checks:

====================================  ================  ================
figure                                2.3               2.4
====================================  ================  ================
tile power on the workload, TT        6.3469 mW         6.3275 mW
block power on the workload, TT       149.34 mW         149.53 mW
top setup at SS / hold at FF          +54.5 / +9.0      +42.9 / +9.3
flat setup at SS / hold at FF         +17.0 / +9.0      +17.0 / +9.3
skew across tiles and top, SS / FF    71.6 / 38.5       55.2 / 48.5
top synthesized cells                 20,082            20,213
top placed cells, spares included     39,945            40,514
top excepted endpoints                208               144
top global route, tracks over         11                4
====================================  ================  ================

The tile's layout is 2.3's. Its power moved because the workload run reads
the top's register 0x00 at its start, and that node 0 read now waits two ring
cycles for the counter samples, which shifts the run's activity window.

