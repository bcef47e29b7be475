# Jamunwood-PTR

Jamunwood-PTR is the splat raster-and-blend engine of the passthrough path of a
mixed-reality headset SoC. It takes depth-sorted Gaussian splats for one
16x16-pixel bin at a time on a 128-bit AXI4-Stream, blends them in a 4x4 array
of tiles, and returns the bin as 256 RGBA8888 pixels on a 256-bit stream. The
camera ISP's 520-bit bus to the compositor passes through the array with one
register in each tile. It is built in ASAP7 for 1.0 GHz at the slow corner as
two hardened levels: `ptr_tile`, placed 16 times, and `ptr_top`, which holds the
stream interfaces, four SRAMs and the splat setup.

![placed top](doc/images/ptr_top_layout.png)

**Status: release 2.4, at commit a0a7616, is the signed-off release.**
Release 2.4 repairs the top ring node's counter reads at the start of a write
hold, and the top is laid out again with one buffer chain for each broadcast
bit and tile row. A clean-clone `make signoff THREADS=8` of commit a0a7616 gave
SIGNOFF PASS at both levels with lock, goals and record judged, and every own
check and the hand-off check passed (release-07). One item stays open: the
top's global route ends 4 tracks over before detailed routing, none at a
broadcast crossing, which the detailed router clears (tb/pending). Paths and
power that touch the SRAMs rest on their typical-only black-box views and are
estimates. The tile's layout is in doc/images/ptr_tile_layout.png.

## Release 2.4

- **Counter reads under the hold.** A node 0 read now takes the drop and bin
  counters only from two samples, taken at consecutive ring edges of the
  current synchronized grant, that agree. A read that opens a hold, or follows
  a core reset under it, waits at the top node until they do, two ring cycles
  more at the start of a hold. In 2.3 such a read loaded the counters
  themselves at a ring edge that a core reset's clear can meet. The interface
  specification states the rule (section Write hold), and the design review of
  the change is in doc/design_review.rst (C1 to C6).
- **Test.** The hold run gains a phase of 40 holds that open with two counter
  reads while a core reset's clear sweeps across their ring edges in 0.1 ns
  steps, and a monitor in every run checks each counter read against its
  entry edge. The hold run fails on the 2.3 RTL and passes on 2.4 for seeds 1
  to 20 (counters-01).
- **Broadcast chains.** Before the clock tree, the top's flow gives each
  broadcast bit one buffer chain for each tile row, one buffer beside each
  tile's pin, in place of the repair's trees, which had split each bit into
  about 2.5 nets in the channels (flow/ptr_top/broadcast_trunks.tcl). The
  global route no longer overflows at the crossings of the broadcast channels
  and ends 4 tracks over at tile corners and in the spine, against 11 in 2.3
  and 21 for the 2.4 RTL without the chains (top-grt-05). The tile is 2.3's, and nothing changes
  at the pins.

## Release 2.3

Release 2.3 repaired three rules at the top's ports: a splat past the 256th of
its bin is discarded at the port register, `splat_tready` and `pixel_tvalid`
are their registers ANDed with the synchronized core reset, and a word that
needs the hold waits once the synchronized grant has fallen under the hold.
Its tests are phases of the overflow, core_reset and hold runs (ports-01), its
review is P1 to P4 in doc/design_review.rst, and its top repairs hold on
ring_clk with 15 ps more uncertainty after its clock tree (top-hold-02).

## Release 2.2

Release 2.2 (ECO 2) changed one rule of the resolve unit: a valid pixel with a
weight sum of 1 to 7 leaves as the empty pixel, 0x00000000. It was made in the
metal layers of the 2.1 tile alone (doc/images/ptr_tile_eco2_nets.png). The
ECO's patches (`eco/eco2/`), stage scripts (`flow/eco/`), configurations
(`signoff/ptr_tile_eco2.toml`, `signoff/ptr_top_eco2.toml`,
`designs/ptr_*_eco2.json`) and its tool hook (`tools/eco_route.tcl`) run at
commit 9014cf0, and the mainline no longer builds them. Since 2.3 the rule
stands in the RTL.

## Release 2.1

Release 2.1 keeps 2.0's function, RTL, pins, outlines, floorplans, clocks,
modes, port budgets and power goals, and changes only the implementation of
both levels. A clean-clone `make signoff THREADS=8` of commit 4f2b05a gave
SIGNOFF PASS at both levels with lock, goals and record judged, every own
check and the hand-off check passed, and `signoff run --release` passed at
both levels on those layouts (release-04).

- **Scan chains by clock branch.** Each chain walks one clock branch at a time
  (the ungated clock or one gate's output) within its north-to-south band, so
  the tile's chains hop between branches 26 to 32 times instead of 825 to
  1,042. The tile's hold buffers fell from 3,547 to 1,025 (tile-scan-01,
  base-01). No lockup latches are used.
- **Port budgets and the top's hold margin.** Most of the 26 ps by which flat
  timing read the bus entry worse than the top's own timing in 2.0 came from
  the budgets' reference register, which the flow and flat timing chose before
  the parasitics were read (top-hold-01). Every session now reads the parasitics
  first, every input's hold budget leads the mean clock arrival by 25 ps, and
  the top's hold margin returns from 35 to 10 ps and its tree's skew bound from
  25 to 60 ps. The top has 40,127 placed cells, 483 of them spares (2.0:
  48,733).
- **Spare cells.** 28 clusters in each tile and 37 in the top, each of 13 LVT
  cells with its own ties and a scan flop behind a shut spare clock gate, about
  1% of each level, placed by unit and fixed before the main placement
  (spares-01, plan section Spare cells). `make spares-tile spares-top` checks
  them, and CI runs it on the placed tile.
- **Counts.** `make count-tile count-top` counts the placed cells by kind and
  the hold buffers by endpoint pin and path class (base-01).

## Release 2.0

Release 2.0 adds 45 clock gates, 27 in each tile and 18 in the top, each
written in the RTL through `ptr_clock_gate` with the scan enable as its test
enable and the reset term in its enable, and each keyed to the load of its own
registers. Every register behind a gate keeps its own enable, so a gate held
open changes no output. The plan (doc/plan.rst) lists every gate with its
enable and registers and the power by unit before and after (power-01 and
power-02). `make gates-tile gates-top` holds every gate's test enable to
`scan_en` and every register behind a gate to a scan chain.

## Targets and results

The 2.1 column is from the clean-clone rebuild of commit 4f2b05a and the
release runs on its layouts (release-04), with the cell counts of base-01. The
2.3 column is from the clean-clone rebuild of commit 15f6562 and the release
runs on its layouts (release-06). The 2.4 column is from the clean-clone
rebuild of commit a0a7616 and the release runs on its layouts (release-07).
runs/ has the records, release-05 those of 2.2 and release-03 those of 2.0.

| target | specification | 2.1 | 2.3 | 2.4 | run |
|---|---|---|---|---|---|
| power on the workload at TT, tile | at most 9.5 mW | 6.30 mW | 6.35 mW | 6.33 mW | sign-off |
| power on the workload at TT, block | at most 205 mW | 148.95 mW | 149.34 mW | 149.53 mW | sign-off |
| core clock at SS, 0.63 V, 100 C, tile | 1.0 GHz | setup +35.8 ps, hold +8.1 ps at FF | setup +26.1 ps, hold +9.5 ps at FF | setup +26.1 ps, hold +9.5 ps at FF | sign-off |
| core clock at SS, top | 1.0 GHz | setup +50.6 ps, hold +7.8 ps at FF | setup +54.5 ps, hold +9.0 ps at FF | setup +42.9 ps, hold +9.3 ps at FF | sign-off |
| flat timing across the hierarchy | met at SS and FF | setup +31.6 ps at SS, hold +5.6 ps at FF, both modes | setup +17.0 ps at SS, hold +9.0 ps at FF, both modes | setup +17.0 ps at SS, hold +9.3 ps at FF, both modes | `make flat-timing` |
| clock skew across tiles and top | 100 ps | 80.9 ps at SS, 53.3 ps at FF | 71.6 ps at SS, 38.5 ps at FF | 55.2 ps at SS, 48.5 ps at FF | `make skew` |
| port budgets (splat 400 ps, bus entry 550 ps, outputs 500 ps, ring 8 ns) | met | all met, closest bus entry hold +37.8 ps at FF | all met, closest pixel output earliest +25.4 ps and bus entry hold +35.3 ps at FF | all met, closest ring output earliest +27.7 ps and bus entry hold +34.5 ps at FF | `make check-handoff` |
| bin time, E = 3 | 6N + 40 cycles | overhead 32 cycles | 32 cycles | 32 cycles | bench `+test=workload` |
| bus latency, pin to pin | at most 5, equal on every bit | 4, spread 0 | 4, spread 0 | 4, spread 0 | bench `+test=workload` |
| tile cells | about 29,000 | 29,976 synthesized with the spare flops | 29,823 synthesized | 29,823 synthesized | sign-off |
| cells placed, 16 tiles and the top | about 480,000 | 578,927 (16 x 33,675 and 40,127, spares included) | 576,265 (16 x 33,520 and 39,945, spares included) | 576,834 (16 x 33,520 and 40,514, spares included) | `make targets-top`, `make count-tile count-top` |
| tile hold buffers | fewer than 2.0's 3,547 | 1,025 | 940 | 940 | `make count-tile` |
| spare cells | about 1% of each level | 366 a tile, 483 at the top | 366 a tile, 483 at the top, none used | 366 a tile, 483 at the top, none used | `make spares-tile spares-top` |
| tile outline | 8,540 to 8,720 um2, square | 92.88 um square, 8,626.7 um2 | unchanged | unchanged | sign-off goals |
| top outline | at most 205,000 um2 | 481.92 x 421.44 um, 203,100 um2 | unchanged | unchanged | sign-off goals |
| register file share of tile cell area | under 50% | 24.3% | 24.4% | 24.4% | `make targets-tile` |
| SLVT share of cells | at most 32% | tile 3.7%, top 2.8%, all 3.6% | tile 3.3%, top 7.1%, all 3.6% | tile 3.3%, top 2.2%, all 3.3% | `make targets-tile targets-top` |
| channels between tiles | at most 10 um | 9.84 um | 9.84 um | 9.84 um | `make targets-top` |
| static IR drop, tile | 1.0% | 0.33% | 0.42% | 0.42% | sign-off |
| static IR drop, top | 2.0% | 1.02% VDD, 1.58% VSS | 0.94% VDD, 1.58% VSS | 1.16% VDD, 1.58% VSS | sign-off |
| scan chains | 5 a tile, at most 2,000 flops | every chain shifted, longest 1,642 | every chain shifted, longest 1,646 | every chain shifted, longest 1,646 | `make scan-shift-tile scan-shift-top` |
| clock gates on the scan enable, registers in chains | every gate | 32 a tile, 19 at the top, spare gates included | 32 a tile, 19 at the top, spare gates included | 32 a tile, 19 at the top, spare gates included | `make gates-tile gates-top` |
| coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.4% | tile 100% and 100%, top 100% and 100% | tile 100% and 100%, top 100% and 100% | sign-off |
| mutants, all and control | 26 of 30, 14 of 20 | top 30 and 18; tile 28 and 19 by the top bench alone at the release | top 30 and 19; tile 28 and 19 by the top bench alone at the release | top 30 and 19; tile 28 and 19 by the top bench alone at the release | sign-off `--release` |
| top global route overflow | none before detailed routing | 1 track, detailed route clean | 11 tracks, detailed route clean | 4 tracks, none at a broadcast crossing, detailed route clean | top-grt-05 (open) |

The port row reads the block's Liberty views in a wrapper, against the budgets
from the mean clock arrival at the port registers. The placed count holds the
standard cells without taps and fillers.

## Releases

Release 1.0 is commit 772f51f, release 1.1 is commit d180a68, release 2.0
is commit 4bbf61c, release 2.1 is commit 4f2b05a, release 2.2 is commit
9014cf0, release 2.3 is commit 15f6562 and release 2.4 is commit a0a7616.
Each is rebuilt from a checkout
of its commit with `make signoff THREADS=8`, beside the locked limits of its
time. 1.1's run builds 1.0 and then its ECO, in 1 h 24 min 44 s (signoff-04).
2.0's took 38 min 42 s (release-03) and 2.1's 1 h 45 min 12 s (release-04).
2.2's builds 2.1 and then ECO 2, in 3 h 35 min 37 s (release-05), and the
scripts of both ECOs run only at their commits. 2.3's took 45 min 1 s (release-06)
and 2.4's 49 min 30 s (release-07). Later commits on the mainline add records
and documents only.

`make signoff` builds both levels to GDS with their views, runs the sign-off
command at the tile and then at the top, the own checks and the hand-off
check, and collects the top's GDS, LEF, Liberty at SS and FF, netlist, SPEF
and SDC for each mode, the tile's abstract, the floorplans and the run records
into build/handoff/. Start it alone on the machine: a top sign-off needs about
13 GB in one process. doc/integration.rst lists every file and what changed
for the integrator. `make record` writes new sign-off figures after a change
that moves them.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the kit's macros |
| `model/` | Python reference model and its tests |
| `tests/cases/` | test vectors generated by the model |
| `doc/` | plan, interface specification, design review, integration notes |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan generators, flow settings and hooks, scan scripts, placed-design checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own target checks |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesizer, the router, the simulator and the equivalence checker |

## Tools

The project needs the ASAP7 kit, OpenROAD-flow-scripts with its asap7 platform,
Verilator, Python 3.11, and the machine's synthesizer, router, simulator and
equivalence checker, which tools/README.rst names with their versions. Sign-off
is the installed `signoff` command, configured in signoff/; only SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's tests and the vector check, the testbench, its coverage and
its mutants on the RTL at both levels, the tile's flow through placement with
the placed design checks, the floorplan and scan target check, the clock gate
check and the spare-cell check, the equivalence proof of the placed tile
netlist, and the early sign-off of both levels. A dry run of `.ci/run` in a
fresh clone of commit a0a7616 with an empty HOME passed in 15 min 48 s.

Other targets: the stages of each level (`synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `final-tile` and `-top`, `views-tile`, `views-top`), `eq-tile`,
`early-tile`, `early-top`, the own checks (`scan-shift-tile`, `scan-shift-top`,
`xcheck-top`, `targets-tile`, `targets-top`, `flat-timing`, `skew`, `gates-tile`,
`gates-top`, `spares-tile`, `spares-top`, each with a `fault-` twin that shows
it failing on a bad input), the counts of placed cells by kind and of hold
buffers by endpoint and path class (`count-tile`, `count-top`, with
`fault-count`), the power measurements (`gate-activity`, `clock-branches`, `power-by-unit`), `handoff`,
`check-handoff`, `record`, `bench` and `clean`. `make signoff` judges the
figures against runs/signoff.csv.

## Open items

- `top_global_route` in tb/pending: the top's global route of 2.4 ends 4
  tracks over the adjusted capacity on 4 gcell edges, one each, before
  detailed routing: at a pixel SRAM's corner, at the north-west corners of two
  tiles of row 3 and by the lower broadcast copy. Since each broadcast bit has
  one buffer chain a tile row, no crossing of a broadcast channel overflows
  (top-grt-05), where 2.1 ended 1 track over and 2.3 11. The copy registers'
  feed from the broadcast unit's middle region is still split by repair, and
  no run tried a chain for it. The detailed router ends with no violation.
- A probe of the bench found that the top drains only two bins into the pixel
  memories while the output is stalled, although the interface
  specification's addressing leaves room for four. No check fails on it, and
  the specification does not yet state the rule.
- The SRAM views are typical-only black boxes, so the top's paths into them,
  their power and the IR drop near them are estimates, and their layouts are
  not in the GDS. No test patterns exist for the scan chains.
- The surviving mutants are listed in tb/README.rst with the reason that no run
  catches each.
- The bound `ceil(16/E)*N + D + 40` for a bin with D dropped splats is stated
  in the interface specification and derived in the plan, but no run measures
  it.

Open sign-off items stand in tb/pending with their figures.
