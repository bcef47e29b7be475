Integration notes
=================

These notes are for the SoC team that places ``ptr_top`` in the passthrough
path. The ports, formats and register map are in the interface specification;
what follows is what the chip around the block must provide and what it gets.

Placement and pins
------------------

- The block is about 483 x 423 um. The splat and pixel streams, the ring, the
  clocks, the resets and the scan ports are on the west edge. The camera bus
  enters on the north edge and leaves on the south edge, 130 bits above and
  below each tile column, at the same x offsets, so the ISP and compositor
  connections should run straight north and south of the block.
- Signals route up to M7 inside the block. M8 and M9 carry the block's power
  grid over the whole die and must not be used for signals over it.
- The block has no I/O cells and expects its inputs driven by the equivalent of
  ``BUFx4_ASAP7_75t_L`` and its outputs loaded by about 10 fF.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz. Every port on ``clk`` is timed from the mean clock
  arrival at its port registers, with the budgets of the interface
  specification (splat stream 400 ps, pixel stream 500 ps, bus entry 550 ps,
  bus exit 500 ps). The block's clock tree is balanced to within 100 ps across
  the top and all tiles.
- ``ring_clk`` is 50 MHz and asynchronous to ``clk``. The ring ports have 8 ns
  each way.
- ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized
  inside, each on its own clock. Either can be asserted alone. A reset must be
  held for at least 4 cycles of its clock.
- In scan shift mode both clocks run at 100 MHz with ``scan_en`` high. There
  are 84 chains (80 from the tiles, 4 of the top), each of at most 2,000
  flops, none mixing clocks. Every scan flop inverts.

Software rules
--------------

- Configuration (falloff curve, depth window) is written over the ring only
  under the write hold, which the block takes by itself. A write waits until
  the block is idle at a bin boundary and is refused after 1,024 ring cycles,
  so software must check the refused bit of every returned write and retry.
- Reads of the top's counters take the hold too; reads of tile registers do
  not.
- A write to node 31 reaches all 16 tiles, which is the normal way to load the
  curve.

Power
-----

- One supply pair (VDD, VSS) at 0.63 to 0.77 V. The block is fed from the SoC's
  bumps through its M9 straps. The sign-off takes bumps at a 50 um pitch for
  each rail with a 16 um pad, VDD at (25 + 50i, 25 + 50j) um and VSS at
  (50 + 50i, 50 + 50j) um from the die's origin. The block must be placed so
  that the SoC's bumps fall on the same grid, or its drop must be analysed
  again with the real bump map.
- The static IR drop budget is 3% per rail in all, of which 1.0% is inside a
  tile and 2.0% in the top.

Hand-off views
--------------

The hand-off set is the top's GDS, LEF, Liberty at SS and FF, netlist, SPEF
and SDC, and the tile's abstract, all from a full rebuild. ``make views-top``
writes the top's set into build/ptr_top/views/, and ``make views-tile`` the
tile's LEF and Liberty at SS, TT and FF into build/ptr_tile/views/. Each
Liberty view is written in a session that has only its own corner loaded, from
an SDC without driving cells. The tile's GDS is build/ptr_tile/6_final.gds. The
README says what is closed and what is open.
