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

ECO 1: zero-weight pixels
-------------------------

The change of release 1.1, that a covered pixel with ``w = 0`` leaves its state
unchanged, was reviewed in the same way before work began, with the
requirements, the plan, the interface specification and the tile RTL. Five
faults in the first account of the change were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - medium
     - A valid state with ``W = 0`` (1.0) and an invalid state (1.1) both drain as 0x00000000, and ``zf`` is not seen at the ports. Zero weights on three evaluators in one cycle with nothing after them, or a zero-weight rim within the window of a valid state, give the same words under both rules, so such a test passes on 1.0.
     - Every zero-weight bin ends with a non-zero splat more than ``DW`` from the zero-weight depth, over all three pixels in the three-evaluator case. The run record gives the expected words under both rules.
     - bench ``+test=saturation``, bins (55,60) to (59,60): 96 errors and BENCH FAIL on the 1.0 RTL, BENCH PASS on the patched RTL (runs/eco1-bench-01.rst)
   * - E2
     - medium
     - Under ``CURVE[15] = 0`` and ``DW = 100`` the first covered row of a band has ``k = 15`` and ``w = 0``, and it is the only hit that reaches some pixels at evaluator lane 0. Once zero weights stop counting, the saturation run's check that every issue place is reached fails.
     - A place counts only on a hit with ``w != 0``, and the run writes ``CURVE[15] = 1`` before the bright bins, whose words are the same under both rules.
     - bench ``+test=saturation`` on the patched bench: every pixel, color and issue place reached (runs/eco1-bench-01.rst)
   * - E3
     - medium
     - Under 1.1 a state becomes valid only with ``w >= 1``, so a valid state with ``W = 0`` never occurs. The model's branch list then misses ``weight zero`` and its check fails, and the resolve unit's blanking term for ``W = 0`` becomes dead, so the mutant that drops it survives.
     - The branch is replaced by ``zero weight unchanged``, with its own model test. The RTL term stays, because removing it would be a second change, and its mutant is listed as equivalent.
     - ``make check-model-eco1`` (50 of 50 branches), and the mutant runs of both ECO configurations
   * - E4
     - medium
     - Gating the register file's write enable with ``w != 0`` puts a gate after the depth compare and before 16 entry enables, in the one-cycle pixel-state loop, and with every cell fixed the new gate may also detour.
     - The evaluator's stage-3 select register loads ``stage2_select`` only when ``stage2_weight != 0``, and the slot's valid bit is unchanged, so no gate enters the loop. A write-back of the read value is not used, since it would revive an entry that the snapshot has cleared.
     - ECO layout: loop slack +65.4 ps before and +65.5 ps after (runs/eco1-tile-01.rst)
   * - E5
     - low
     - With a state at depth 5000 and a zero-weight rim at 4000, more than ``DW`` in front, 1.0 resets the state to ``W = 0`` and erases its color. The first account said only that ``zf`` moves.
     - The interface specification states all three outcomes of 1.0: a reset erases, an accumulate moves ``zf``, a reject changes nothing.
     - bin (55,60) of the saturation run, the reset case
