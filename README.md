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

**Status: release 1.1, signed off.** `make signoff` from a clean clone of
commit d180a68, with the locked limits beside it, gave SIGNOFF PASS at all four
configurations, `ptr_tile` and `ptr_top` (release 1.0) and `ptr_tile_eco1` and
`ptr_top_eco1` (release 1.1), with the lock, the goals, the frozen layouts and
the sign-off record judged, and every own check passed (run signoff-04,
runs/signoff-04.rst). `signoff run --release` then passed at both ECO
configurations on the same databases (run release-02). One item is open: the
top's global route ends with two tracks over the router's adjusted capacity,
which the detailed router clears (signoff/pending). Paths and power that touch
the SRAMs rest on their typical-only black-box views and are estimates. The
tile's layout is in doc/images/ptr_tile_layout.png (1.0) and
doc/images/ptr_tile_eco1_layout.png (1.1); the top's layout is the same in both
releases.

## Release 1.1

Release 1.1 changes one rule: a covered pixel whose falloff weight is 0 leaves
its pixel state exactly as it is, where 1.0 reset, accumulated or rejected it by
the depth window like any other (interface specification, Pixel state and the
depth window). The issue order and the throughput do not change. The change was
made as an ECO on the released layouts:

- The RTL, model, vectors and testbench of 1.0 stay as they are. The change is
  the two patches in `eco/eco1/`, which `make` applies to a copy in
  build/eco1/src. The patched bench adds five zero-weight bins that fail on the
  1.0 RTL and pass on 1.1 (runs/eco1-bench-01.rst).
- Each evaluator's select register is loaded only when the weight is not zero.
  In each tile this added 9 cells (two AND4 and one AO21 per evaluator), placed
  with every released cell fixed, and 39 nets were routed again. No cell moved,
  and the pixel-state loop kept its slack (runs/eco1-tile-01.rst).
- The top keeps 1.0's netlist and layout. Its GDS and Liberty views are made
  again around the new tile, whose pins and outline are unchanged.

![ECO cells of the tile](doc/images/ptr_tile_eco1_cells.png)

## Targets and results

The 1.0 column is from signoff-03 (commit 772f51f) and the 1.1 column from
signoff-04 (commit d180a68), which rebuilt 1.0 with the same figures.

| target | specification | 1.0 (signoff-03) | 1.1 (signoff-04) | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, tile | 1.0 GHz | setup +45.3 ps, hold +9.0 ps at FF | setup +40.7 ps, hold +9.0 ps at FF | sign-off |
| core clock at SS, top | 1.0 GHz | setup +37.1 ps, hold +17.9 ps at FF | setup +37.1 ps, hold +17.9 ps at FF | sign-off |
| flat timing across the hierarchy | met at SS and FF | setup +36.2 ps at SS, hold +9.0 ps at FF, both modes | setup +36.2 ps at SS, hold +9.0 ps at FF, both modes | `make flat-timing`, `eco1-checks` |
| scan shift mode, 100 MHz | met | setup +1,184.7 ps flat, hold +9.0 ps | setup +1,184.7 ps flat, hold +9.0 ps | `make flat-timing`, `eco1-checks` |
| splat stream input, 400 ps | met | +251.8 ps setup at SS, +19.2 ps hold at FF | +251.8 ps setup at SS, +19.2 ps hold at FF | `make check-handoff` |
| bus entry input, 550 ps | met | +173.1 ps setup at SS, +16.2 ps hold at FF | +173.1 ps setup at SS, +16.2 ps hold at FF | `make check-handoff` |
| pixel stream output, 500 ps | met | +278.2 ps at SS, +28.4 ps earliest at FF | +278.3 ps at SS, +28.4 ps earliest at FF | `make check-handoff` |
| bus exit output, 500 ps | met | +166.9 ps at SS, +53.8 ps earliest at FF | +166.9 ps at SS, +53.8 ps earliest at FF | `make check-handoff` |
| ring, 8 ns each way | met | +11,189.5 ps in, +11,795.9 ps out at SS | +11,189.5 ps in, +11,795.9 ps out at SS | `make check-handoff` |
| bin time, E = 3 | 6N + 40 cycles | overhead 32 cycles over ceil(16/E)N | 32 cycles | bench `+test=workload` |
| bus latency, pin to pin | at most 5, equal on every bit | 4, spread 0 | 4, spread 0 | bench `+test=workload` |
| tile cells | about 29,000 | 28,731 after synthesis (31,996 at E = 4) | 28,731 + 9 in the layout (28,943 when the patched RTL is synthesized alone) | tile-synth-1, eco1-tile-01 |
| top cells | about 17,000 | 20,253 after synthesis | 20,253 | sign-off |
| cells placed, 16 tiles and the top | about 480,000 | 556,694 (16 x 32,218 and 41,206) | 556,838 (16 x 32,227 and 41,206) | `make targets-top` |
| tile outline | 8,540 to 8,720 um2, square | 92.88 um square, 8,626.7 um2 | unchanged | sign-off goals |
| top outline | at most 205,000 um2 | 481.92 x 421.44 um, 203,100 um2 | unchanged | sign-off goals |
| register file share of tile cell area | under 50% | 24.4% | 24.4% | `make targets-tile` |
| SLVT share of cells | at most 32% | tile 5.6%, top 2.8%, all placed cells 5.4% | tile 5.6%, top 2.8%, all placed cells 5.4% | `make targets-tile targets-top` |
| tile starting utilization | 52% | 51.5% of the synthesized cells, 57.1% once scan flops are swapped in | unchanged | tile-place-1 |
| channels between tiles | at most 10 um | 9.84 um | unchanged | `make targets-top` |
| static IR drop, tile | 1.0% | 0.35% | 0.35% | sign-off |
| static IR drop, top | 2.0% | 0.94% VDD, 1.59% VSS | 0.94% VDD, 1.59% VSS | sign-off |
| power on the workload, TT | | 12.48 mW a tile, 251.0 mW the block | 12.48 mW a tile, 251.1 mW the block | sign-off |
| clock skew across tiles and top | 100 ps | 41.8 ps at SS, 41.7 ps at FF | 41.6 ps at SS, 41.7 ps at FF | `make skew`, `eco1-checks` |
| scan chains | 5 a tile, at most 2,000 flops | 84 at the top, longest 1,630, every chain shifted | the same, every chain shifted | `make scan-shift-tile scan-shift-top` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% at both levels | sign-off |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 (top), 29 of 30 and 19 of 20 (tile) | 27 of 30 and 18 of 20 (top), 29 of 30 and 19 of 20 (tile) | sign-off |
| ECO cells added, removed, moved, resized | tile at most 9, 0, 0, 0; top 0 | | tile 9, 0, 0, 0, with 39 nets routed again; top 0 in every count | sign-off goals and frozen |
| top global route overflow | none before detailed routing | 2 tracks on 2 edges, detailed route clean | unchanged layout | top-grt-02 (open) |

The port rows are the block's Liberty views read in a wrapper, against the
budgets from the mean clock arrival at the port registers. The placed count
holds the standard cells without taps and fillers, with the clock tree,
repair and hold buffers that the layouts added.

## Releases

Release 1.0 is commit 772f51f. Release 1.1 is commit d180a68, whose
`make signoff` builds 1.0 first and then the ECO on 1.0's databases. `make
handoff` collects 1.0's files into build/handoff/, and `make signoff` collects
1.1's into build/handoff-eco1/: the top's GDS, LEF, Liberty at SS and FF,
netlist, SPEF and SDC for each mode, the tile's abstract (LEF, Liberty at SS,
TT and FF, GDS), the floorplans and the run records. doc/integration.rst lists
every file and what changed in 1.1.

- Closed: every target of the specification at both levels and in both
  releases, flat timing and skew across the hierarchy, the outline of RTL
  freeze, the ECO's frozen layouts, and the release bars of the sign-off
  command (release-01 for 1.0, release-02 for 1.1).
- Open: the two tracks of global-route overflow at the top (signoff/pending).
  The SRAM views are the kit's typical-only fakeram models, so every figure
  that touches the SRAMs is an estimate, and their layouts are not in the GDS.
  No test patterns exist for the scan chains.
- Rebuild 1.0 and 1.1: `make signoff THREADS=8` from a clean checkout builds
  both levels of 1.0 to GDS, signs them off, runs the own checks and the
  hand-off check, and then does the same for the ECO. On this machine (15
  cores, 48 GB) it took 1 h 24 min 44 s, with at most 12.2 GB in one
  process (signoff-04). `make record` writes new sign-off figures for all
  four configurations after a change that moves them.
- Rebuild 1.0 alone: `make final-tile views-tile final-top views-top`, then
  `signoff run signoff/ptr_tile.toml` and `signoff run signoff/ptr_top.toml`
  (or the same on a checkout of 772f51f).
- Rebuild 1.1 from 1.0's databases: `make signoff-eco1 THREADS=8`, which makes
  the patched copy, the ECO tile, the top's GDS and views, both ECO sign-offs,
  the own checks and the 1.1 hand-off. The thread count is part of every
  stage's settings, so run all ECO targets with the same `THREADS`, or a
  stage is made again under a run that reads it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the kit's macros |
| `model/` | Python reference model and its tests |
| `eco/` | the patches of each ECO to the RTL, model, vectors and testbench |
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

It runs the model's tests and the vector check, the testbench and its mutants
on the RTL at both levels, for 1.0 and for the patched copy of 1.1, the tile's
flow through placement with the placed design checks, the equivalence proof of
the placed tile netlist, the floorplan and scan target check, and the early
sign-off of both levels.

Other targets: the stages of each level (`synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `final-tile` and `-top`, `views-tile`, `views-top`), `eq-tile`,
`early-tile`, `early-top`, the own checks (`scan-shift-tile`, `scan-shift-top`,
`xcheck-top`, `targets-tile`, `targets-top`, `flat-timing`, `skew`, each with a
`fault-` twin that shows it failing on a bad input), `handoff`,
`check-handoff`, `record`, `bench` and `clean`. `make signoff` builds both
levels to GDS with their views, runs the sign-off command at the tile and then
at the top, judges the figures against runs/signoff.csv, and then runs the own
checks and the hand-off check. The ECO targets are `eco1-source`,
`eco1-synth-tile`, `eco1-tile`, `eco1-views-tile`, `eco1-top`, `eco1-views-top`,
`eco1-loop`, `eco1-image`, `eco1-checks`, `eco1-handoff`, `signoff-eco1`,
`record-eco1` and `fault-eco1-patch`.

## Open items

- `top_global_route` in signoff/pending: two tracks over the adjusted capacity
  at the end of the top's global route, at the pin edge of the lower pixel
  memory and at the north-west corner of tile (3,0) (runs/top-grt-02.rst). The
  detailed router ends with no violation.
- The SRAM views are typical-only black boxes, so the top's paths into them,
  their power and the IR drop near them are estimates.
- The surviving mutants, each shown to be invisible at the ports, are listed in
  tb/README.rst, and for 1.1 in the copy's tb/README.rst that the ECO patch
  writes. The resolve unit's blanking term for W = 0 is dead in 1.1 and stays
  in the RTL; a mutant that drops it is equivalent and was not drawn.

Open sign-off items stand in signoff/pending with their figures.
