Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. Each finding came with a failing case
worked by hand, and the plan was changed as the fix column says. A second review
of the plan added S1 to S6. The covering runs are described in tb/README.rst, and
the run records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A pixel covered in bin 10, uncovered in bin 11 and covered far behind in bin 12 is compared with bin 10's stale depth when the state carries only a bin parity bit, so bin 11 drains red and bin 12 rejects the new splat.
     - A valid bit for each state, cleared for all 16 in the snapshot cycle and by a core reset. An update of an invalid state is a reset, and resolve gives the empty pixel for an invalid state.
     - bench ``+test=sparse`` (covered, uncovered, covered-behind pixels, and a core reset between bins)
   * - R2
     - high
     - After reset every tile clock gate is off. Broadcast words reach a stopped pin register and are lost, no credit returns and the array stops after four words.
     - Every west-edge port register sits on the ungated clock, and the tile gate's enable is built from their registered valids, the queue, the pipelines, the snapshot banks and the reset.
     - every bench run (first bin after reset, splats that cover one tile only), with the clock gate cell's model in the simulation
   * - R3
     - high
     - With one snapshot bank, back-to-back empty bins take 41 to 44 cycles from drain to drain against a limit of 40.
     - Two snapshot banks of 16 x 61 bits, a marker held only while both are full, and ``drain_start`` once every tile has a full bank, so drains run every 32 cycles.
     - bench ``+test=workload`` and ``+test=empty`` (figure ``bin_overhead_cycles``)
   * - R4
     - high
     - Bins of 256, 1 and 256 splats: if setup starts a bin only once it is complete, the tiles idle for about 195 cycles and the third bin takes about 1,700 cycles against 1,576.
     - Setup reads a bin behind its write pointer. On each staging memory the read has priority and the write waits a cycle.
     - bench ``+test=workload`` (dense, sparse, dense sequence)
   * - R5
     - medium
     - In drain cycle 2p + j every tile sends half j of pixel p, so a word written as drained holds 16 halves, not a beat, and two finished words would need two writes in one cycle.
     - The collect unit holds the first halves for a cycle and writes one finished word a cycle in output order.
     - every bench run compares every pixel in the order that the interface specification gives
   * - R6
     - medium
     - About 6,200 tile flops on ``clk`` in three chains give 2,070 a chain against a cap of 2,000.
     - Five chains a tile, four on ``clk`` and one on ``ring_clk``, declared in the tile's ports.
     - floorplan and scan target check, and the scan shift simulation
   * - R7
     - medium
     - A ring word taken by the top node in its first cycle out of reset reaches tile 0 while tile 0 is still in reset and is lost, and nothing tells the master.
     - ``ring_in_ready``, and a reset order in which every node leaves reset no later than the nodes upstream of it, the top node last.
     - bench ``+test=ring_reset`` (words to the top, tile 0 and tile 15 in the first cycle of ``ring_in_ready`` high)
   * - R8
     - low
     - Clock to QN is about 85 ps at SS, not 50, and the credit round trip is about 6 cycles, not 4.
     - A loop budget of 700 to 750 ps, and a tile queue of 6 entries.
     - placed timing at SS, and the bench's one-splat bins at full rate
   * - S1
     - high
     - A started drain cannot pause. While the compositor holds ``pixel_tready`` low, the next drains write into a pixel memory that still holds unread words, so a read and a write meet on a single port, and in a longer stall bin 4 overwrites bin 0.
     - A drain starts only when the pixel memory slot of its bin has been read out. The drain write has priority over the output read, and a bin is read only after its last write.
     - bench ``+test=backpressure`` (stalls of 20, 60 and 300 cycles while short bins arrive)
   * - S2
     - high
     - Sixteen back-to-back curve writes: the hold is released when the first write returns while 15 more are still in the ring, so the core evaluates splats while the curve changes.
     - The top node counts the words in the ring under the hold and withdraws the request only at zero, and then takes no write until it has seen the grant fall.
     - bench ``+test=ring`` (16 curve writes while splats wait at the input)
   * - S3
     - high
     - A core reset during a granted ring write clears the core's hold state, and ``splat_tready`` rises before the request synchronizer has refilled, so a bin starts while the curve is written.
     - The core leaves reset with ``splat_tready`` low for 4 cycles and then grants at once if the request is still present.
     - bench ``+test=core_reset`` (core reset during a granted ring write)
   * - S4
     - medium
     - No tile output says that a snapshot exists. A credit only shows that a marker was taken, and ``drain_valid`` cannot report the second bank, so empty bins take about 41 cycles.
     - A registered tile output ``snap_done`` pulses for each snapshot written. The top counts the pulses for each tile and schedules the next drain during the current one.
     - bench ``+test=empty`` and ``+test=workload`` (figure ``bin_overhead_cycles``)
   * - S5
     - medium
     - A 128-bit broadcast word cannot hold the origin terms. A splat at x = 15 in its bin with depth 4 and slope +1 has depth -11 at the origin, and clamping or wrapping it there gives a wrong depth at every pixel.
     - The origin terms are derived with their full ranges and sent in a 167-bit word, with the depth at the origin signed (18 bits) and clamped only at the pixel. Splats whose center lies too far for the offset to fit are culled.
     - bench ``+test=cull`` and the model's own tests (negative origin depth, clamps, culling at -1024 and 1023)
   * - S6
     - medium
     - Under continuous traffic the core is never idle, so a ring write waits forever, and the plan gives no rule to refuse it.
     - On a request the core stops taking bins at the next bin boundary, finishes what it has and grants. A request not granted within 1024 ring cycles is refused.
     - bench ``+test=hold`` (a write under continuous traffic, and one with ``pixel_tready`` held low)

Checked and found sound
-----------------------

The 128-bit splat beat and the 76-bit pixel state add up. The pixel staging
memories see one access a cycle in steady state. A bin of 256 full-coverage
splats takes about 1,544 cycles against 1,576. The bus has one register in each
of the four tiles of a column, equal on every bit. Tile and die sizes, the SRAM
outlines, the west-edge pin counts and the channel capacity were recomputed
within their limits; the figures are in the plan.
