Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. Each finding came with a failing case
worked by hand, and the plan was changed as the fix column says. A second review
of the plan added S1 to S6. The covering runs are described in the notes of the
top-level testbench, and the run records are in runs/.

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

Release 2.0: clock gating
-------------------------

The release 2.0 section of the plan, which gates the clocks of the register
banks that hold, was reviewed in the same way, with the requirements, the plan,
the locked limits with their power goals, the interface specification, the RTL
and the run records of 1.1. Four faults and one set of wrong figures were
found, and each was fixed in the plan before the gates were written.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The floorplan script derives the tile core from the synthesized area at 52% in steps of two rows. The locked die of 8,540 to 8,720 um2 admits only the 90.72 um core, which takes more than 4,228.9 and at most 4,279.7 um2 of cells. The folded ECO and 27 gates bring the area to about 4,275 um2, a few um2 from the next step, where the die becomes 93.42 um (8,727 um2) and the outline goal fails. Dropping the enable muxes behind the gates would give about 3,800 um2 and a die of 88.0 um, and the pins, the fence and the top's tile pitch would all move.
     - The tile keeps the 90.72 um core of 1.1 and its pins, and the floorplan script no longer derives the side from the area. The floorplan check judges the synthesized area of 2.0 in that core against 52%. Every gated register keeps its own enable (P4), so the area stays near that of 1.1. 2.0 synthesizes to 4,278.1 um2, 52.0% of the core and 1.6 um2 below the step.
     - the floorplan check in CI on the 2.0 netlist (52% +/- 2%), and the outline goal at sign-off (signoff-05, release-03)
   * - P2
     - medium
     - An empty bin is one header beat with TLAST, and the workload run has eight. With the top's gates keyed to splats, no splat moves and the gates stay shut. The header and the setup stages' valid and end bits do not advance, no marker reaches the tiles, no snapshot or drain follows, and the bench times out waiting for the bin's 32 beats.
     - Each gate is keyed to the load of its own registers: the beat load for the staging registers, the previous stage's valid for the setup data, each FIFO entry's write, and the broadcast take, which markers pass too. Valid, end, pointer, counter and credit bits stay on the ungated clock.
     - bench ``+test=empty``, and the empty bins of ``+test=workload``
   * - P3
     - medium
     - Synthesis that gates the setup FIFO (8 x 168 flops) ties the SE pin of each inferred ICG low, and the scan swap reconnects SE only on the flops that it swaps. In shift mode an entry's gate then opens only when the shifted valid and write pointer happen to select it, its 168 flops hold, and the top's chains 80 to 82 fail the shift. The equivalence check would also need the synthesis's gating hints.
     - No clock-gate inference. Synthesis keeps the ICG cells out of mapping, and every gate is written in the RTL through ``ptr_clock_gate`` with ``test_enable = scan_en``.
     - the scan shift simulations of the tile and the top through every chain (``make scan-shift-tile scan-shift-top``), and the gate check (``make gates-tile gates-top``, fault twin ``make fault-gates``): every gate's SE on ``scan_en`` and every register behind a gate a scan flop in a chain
   * - P4
     - low
     - A gate held open changes no port, so no bench catches that mutant, and a test added in a new bench file does not count at a release. With the top at 27 of 30 against a bar of 26, two such draws fail the release.
     - Every register behind a gate keeps its own enable in the RTL. The open-gate mutant then changes no output, and the sign-off's proof shows it equivalent. Enable terms are kept small so that the proof finishes.
     - the mutant runs of both levels at the release bars (release-03): top 30 of 30 and 18 of 20, tile 28 of 30 and 19 of 20 by the top bench alone, with no survivor that holds a new gate open
   * - P5
     - low
     - Figures in the plan. The top's own 51.3 mW in 1.1 includes the memory views' power, so its logic is 15 to 20 mW, not 25. A register file entry has 76 data bits and a valid bit. The tile estimate after gating is 8.6 to 9.2 mW against the goal of 9.5 mW, reachable but thin. An ICG's enable setup at SS is 41 to 46 ps against 20 to 25 ps for a flop's D, and the queue, cover and issue enables come from the ready chain that holds the synthesis worst path.
     - The figures are corrected in the plan. The stage reports of both levels give the gates' enable endpoints on their own at SS.
     - power-01 (top logic 13.9 mW) and power-02 (6.60 mW a tile, 153.67 mW the block in release-03), and the sign-off timing of both levels, with the enable endpoints reported on their own (tile +208.3 ps setup and +76.9 ps hold, top +169.0 ps and +96.4 ps)

The review also worked these cases through and found them sound. The register
file's gate enable, the registered select after the zero-weight mask, clears
while the evaluator gate is still open. A rejected update holds through
``hit``, and the valid bits stay on the tile clock. The snapshot follows the
marker by 3 cycles and the next bin's first write by 4. On back-to-back hits,
the enable of cycle k gates the edge that ends cycle k. Every new enable comes
from registers that are reset, and the reset term holds each gate open during
reset. The ring touches only registers on ``ring_clk``.

Release 2.1: the tape-out base
------------------------------

The release 2.1 section of the plan (hold buffers recovered at their cause,
the top's global route, spare cells) was reviewed with the requirements, the
plan, the 2.0 run records, the scan and flow scripts and the sign-off
configurations. Five faults were found and fixed in the plan before the work
began.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - A falling-edge lockup latch (DLLx1) at a hop between clock branches. The scan shift check builds its cell models from Liberty and stops on a latch group, the gate check counts the latch as a register behind a gate that is no scan flop, and the netlist's latch rule rejects an unlisted latch.
     - No lockup latches. The chains walk one clock branch at a time within each band, so that the hops are few (27 to 31 a chain in the tile), and hold repair covers them.
     - the scan shift and gate checks on the 2.1 layouts, and the hold buffers by endpoint pin before and after (base-01, tile-scan-01)
   * - T2
     - medium
     - Release-03 ties the fall of top setup from +63.9 to +19.4 ps to the 25 ps skew bound, so a lower hold margin alone leaves it near +19 ps, and going back to a 60 ps bound gives the signoff-05 tree. The hand-off check at ``isp_bus_in`` read 13.9 ps (10 ps margin) and 17.6 ps (35 ps margin) below the flow's margin, so a margin under about 18 ps fails it. The 6,189 added cells were never counted by kind.
     - Count first. Find the 26 ps at its cause, then set the margin and the skew bound from the worst of flat timing, the top's sign-off and the hand-off check. The setup figure to reach is 2.0's.
     - base-01 (counts before and after), top-hold-01 (the cause, the inputs' own hold lead, and the margin and bound with their figures), flat timing, the hand-off check and the top's sign-off
   * - T3
     - medium
     - Release 1.1 had neither candidate cause and still ended 2 tracks over at the same crossing. An 8 um port move took the count from 2 to 6, and the tree bound alone from 15 to 8, so one run a trial is inside the spread. Ungating the copy registers costs about 0.43 mW and changes the RTL, which 2.1 keeps.
     - The RTL stays. Trials are in the implementation, include a change at the crossing itself, and are judged against the spread and by the congestion map.
     - top-grt-04, with the congestion maps of the trials
   * - T4
     - high
     - The chain stitcher traces the clock of every scan flop and stops on one that no scan clock reaches, in the CI step after the first placement. If it skipped them, the timer would report unclocked register pins and unconstrained D, SI and SE endpoints, which CI and the constrained check reject, and a later ECO that uses such a flop would add a register in no chain.
     - The spare flops of a level sit behind one spare clock gate with its enable tied low and its test enable on ``scan_en``, and are chained. They are timed, cost no clock power in functional mode, and pass the gate check.
     - the spare-cell check with its fault twin (``make spares-tile spares-top``, ``make fault-spares``), the gate check, the scan shift and CI
   * - T5
     - low
     - 2.0 measured 6.601 mW a tile. The 2,149 extra hold buffers take about 5 uW in all, while a latch or flop on an often-open branch takes about 1.6 uW, so four of them cancel the saving and a bound of "no higher than 6.60 mW" fails on noise.
     - The figure to reach is 2.0's plus a stated run-to-run tolerance, under the locked 9.5 and 205 mW. No latches (T1).
     - the power figures of 2.1 at both levels against 2.0's plus 1% (plan, Release 2.1 figures; release-04)

The release 2.2 section of the plan (the metal-only ECO on the 2.1 spares) was
reviewed with the requirements, the plan, the 2.1 project, the ECO 1 scripts
and records from history and the sign-off command's help. The blank term held
in every case worked (W = 0 to 8 and 4095, both drain halves, outside the
pixel-state loop). Three faults and one low case were fixed in the plan before
the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - medium
     - ECO 1's stage routed 36 nets again while the frozen check counted 39, because the detailed router mended neighbouring nets. ECO 2 edits about four nets, so one spacing repair on a neighbour breaks a bound of four and the goals fail.
     - Rerouted nets are recorded without a bound. Added, removed, resized and moved cells are bounded at 0, and the run record names every net routed again outside the edit list.
     - the tile's ECO sign-off (frozen and goals) and eco2-tile-01 (4 nets routed again, none outside the edit list), repeated in the clean-clone rebuild of release-05
   * - M2
     - medium
     - The 2.1 flow sets dont_touch on every spare logic cell, both ties of each cluster and their nets. In the routed database the flag is still set, so connecting a pin to a spare tie net stops with ODB-0373, and taking a spare gate's input off its tie stops with ODB-0370.
     - The ECO stage releases dont_touch on exactly the spare cells and nets of its edit list, after checking that each was set, and sets it again after routing. The spare-cell check reads the same list.
     - the ECO stage's log (no error), ``make spares-tile`` with the edit list and its twin ``make fault-spares-eco`` (release-05)
   * - M3
     - medium
     - The tile's straps are on M5 and M6 and signals route on M2 to M6. A router that takes a changed net's whole wire away and routes it over the full range can add or drop a segment on M5 or M6, and a frozen layer check on those layers fails.
     - The ECO routes its changed nets on M2 to M4. The layers of every touched net in 2.1 are listed before the edit. M5, V5 and M6 are frozen. The touched nets would go under ``except`` with a reason, but none had wire on M5 or M6 before or after, and the command refuses an exception that matches no change, so the table has none.
     - the frozen check of the tile's ECO configuration (release-05), and the layers before and after in eco2-tile-01
   * - M4
     - low
     - If synthesis gave W[2:0] a gate of their own in the zero detect, tying all three inputs would make that gate a constant driver with a load, which the structure check reports.
     - A gate left with only tied inputs is cut at the next gate instead, whose input is tied, and it is left with an open output and listed as freed.
     - the structure and equivalence checks of the tile's ECO sign-off. In 2.1's netlist W[2:0] enter a five-input AND with two live inputs, so no gate is freed. The cut was run on a probe term that drops W[7:0], where it freed two gates (eco2-tile-01).

Release 2.3: port repairs
-------------------------

The release 2.3 section of the plan (the three port repairs) was reviewed with
the requirements, the plan and the interface specification after the repairs
were first written. The reviewer worked the cases by hand and ran the splat
input alone over 9,600 random bins of 0 to 900 splats, with gaps, hold changes
and staging read conflicts, and found the port count and bin-end rule sound.
One fault and three low cases were fixed in the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - medium
     - A core reset clears the grant and both counters at one ``clk`` edge, while the grant synchronizer shows a high grant for up to two more ring edges, and a reset of the minimum 4 cycles leaves the grant low for about 6 core cycles, which the ring sees in only about 30% of phases. A node 0 read taken under the grant can then meet the clear and return a mix of the count's bits and 0 (a count of 3 read as 1 or 2).
     - The top node samples both counters at every ring edge under the grant, and a read in ``HELD`` returns the sample when the last two samples agree, else the counters, which are steady a ring cycle after the single clear. A word that needs the hold and is taken after the grant has fallen waits.
     - the hold run's core reset phase (every read returns the count or 0, and no such word is taken during a long reset once the grant has fallen), the crossings check of the top's sign-off
   * - P2
     - low
     - The section said that nothing else changes in function, while the specification's throughput bound gains a term for dropped splats: 256 kept and 1,500 dropped need 1,757 cycles of input, over ``6*256 + 40``.
     - The plan derives the bound ``ceil(16/E)*N + D + 40`` and says that it held in 2.2 too.
     - the overflow run's phases (bins of 256 kept and 600 more splats)
   * - P3
     - low
     - A word kept in ``WAIT`` after ``HELD`` starts the 1,024-cycle count when it is kept, while the specification counted from the request, which was raised long before.
     - The specification counts from the word being kept.
     - the hold run
   * - P4
     - low
     - The cost of the port count was given as 10 flops and a comparator; it is 10 flops, an incrementer and two compares, less one.
     - Corrected in the plan.
     - the synthesized cell count of the top

Release 2.4: counter reads at the start of a hold
-------------------------------------------------

The release 2.4 section of the plan was reviewed with the requirements, the
plan and the interface specification's ring sections, after the repair was
written. The reviewer worked resets of every length at every phase against
the grant, the sample edges and the reads, metastable samples, repeated
resets, ring resets, the refusal timeout and back-to-back holds, and found the
data rule sound: two agreeing samples of one grant give the count or 0. The
faults were in what the documents stated.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The specification spoke of "the current grant" without saying that a low grant that no ring edge sees does not end it, gave only the earliest entry of a kept read, and tied no kept word's entry to a cycle that a master can see. A read kept after a write opened the hold returns 36 cycles after it was taken, which the text did not predict.
     - The specification defines a grant of the top node as a run of ring edges with the synchronized grant high, gives the entry of a kept read (third edge of the grant, later after a clear) and states that ``ring_in_ready`` falls at the edge at which a word is kept and rises at the edge at which it enters.
     - the hold run's counter sweep and its monitor (counters-01)
   * - C2
     - low
     - After a core reset that the synchronizer sees, the core grants again while the request stands. Read from step 4 alone, ``ring_in_ready`` could rise as soon as the node withdraws, while the re-grant is still on its way, and a write taken then could enter under a grant that the core is about to drop. The RTL waits two settle edges and a low synchronized grant before it leaves the release, so the case does not occur, but the specification did not say so.
     - Steps 4 and 5 state that ``ring_in_ready`` rises at the third ring edge after the withdrawal at the earliest, and only at an edge with the synchronized grant low.
     - the hold and ring_reset runs (every word returns once, in order, and ``splat_tready`` stays low while the hold is granted)
   * - C3
     - low
     - The row of requests that meet for a counter read under a core reset said that the read then waits as a write does, while a node 0 read also waits two more edges for its samples.
     - The row names both waits.
     - the hold run
   * - C4
     - low
     - The specification said that a read returns what the counters held at the two edges before entry. A sample taken at an edge that the clear met can settle to the count, so the value held there is not defined, though the read is still right.
     - The specification says that the read returns the newer of two agreeing samples, which is the count or 0.
     - the hold run's monitor, which judges the returned value against the bench's count
   * - C5
     - low
     - The plan gave the synchronizer's lag as up to two ring edges after the clear. If its first flop goes metastable at the first edge and resolves high, the grant shows high at three.
     - The plan and the specification count up to three edges from the clear.
     - none beyond the text; the samples at the later edges are 0 in every case worked
   * - C6
     - low
     - The plan called the read that enters from ``WAIT`` the read that opens every hold, while writes open holds too, and the specification's account of 2.3 differed from the plan's.
     - Both documents describe 2.3 in the same words.
     - none beyond the text
