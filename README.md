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

**Status: release 1.0, signed off.** `make signoff` from a clean clone of
commit 772f51f, with the locked limits beside it, gave SIGNOFF PASS at
`ptr_tile` and at `ptr_top` with the lock, the goals (the outline among them)
and the sign-off record all judged, and every own check passed (run
signoff-03, runs/signoff-03.rst). `signoff run --release` then passed at both
levels on the same databases (run release-01). One item is open: the top's
global route ends with two tracks over the router's adjusted capacity, which the
detailed router clears (signoff/pending). Paths and power that touch the SRAMs
rest on their typical-only black-box views and are estimates. The tile's layout
is in doc/images/ptr_tile_layout.png.

## Targets and results

Figures are from signoff-03 (commit 772f51f) unless the run column says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, tile | 1.0 GHz | setup +45.3 ps, hold +9.0 ps at FF | signoff-03 |
| core clock at SS, top | 1.0 GHz | setup +37.1 ps, hold +17.9 ps at FF | signoff-03 |
| flat timing across the hierarchy | met at SS and FF | setup +36.2 ps at SS, hold +9.0 ps at FF, both modes | signoff-03, `make flat-timing` |
| scan shift mode, 100 MHz | met | setup +1,184.7 ps flat, hold +9.0 ps | signoff-03 |
| splat stream input, 400 ps | met | +251.8 ps setup at SS, +19.2 ps hold at FF | signoff-03, `make check-handoff` |
| bus entry input, 550 ps | met | +173.1 ps setup at SS, +16.2 ps hold at FF | signoff-03, `make check-handoff` |
| pixel stream output, 500 ps | met | +278.2 ps at SS, +28.4 ps earliest at FF | signoff-03, `make check-handoff` |
| bus exit output, 500 ps | met | +166.9 ps at SS, +53.8 ps earliest at FF | signoff-03, `make check-handoff` |
| ring, 8 ns each way | met | +11,189.5 ps in, +11,795.9 ps out at SS | signoff-03, `make check-handoff` |
| bin time, E = 3 | 6N + 40 cycles | overhead 32 cycles over ceil(16/E)N | bench `+test=workload` |
| bus latency, pin to pin | at most 5, equal on every bit | 4, spread 0 | bench `+test=workload` |
| tile cells | about 29,000 | 28,731 after synthesis (31,996 at E = 4) | tile-synth-1 |
| top cells | about 17,000 | 20,253 after synthesis | signoff-03 |
| cells placed, 16 tiles and the top | about 480,000 | 556,694 (16 x 32,218 and 41,206) | signoff-03 |
| tile outline | 8,540 to 8,720 um2, square | 92.88 um square, 8,626.7 um2 | signoff-03 |
| top outline | at most 205,000 um2 | 481.92 x 421.44 um, 203,100 um2 | signoff-03 |
| register file share of tile cell area | under 50% | 24.4% | signoff-03, `make targets-tile` |
| SLVT share of cells | at most 32% | 5.6% (tile) | signoff-03 |
| tile starting utilization | 52% | 51.5% of the synthesized cells, 57.1% once scan flops are swapped in | tile-place-1 |
| channels between tiles | at most 10 um | 9.84 um | `make targets-top` |
| static IR drop, tile | 1.0% | 0.35% | signoff-03 |
| static IR drop, top | 2.0% | 0.94% VDD, 1.59% VSS | signoff-03 |
| power on the workload, TT | | 12.48 mW a tile, 251.0 mW the block | signoff-03 |
| clock skew across tiles and top | 100 ps | 41.8 ps at SS, 41.7 ps at FF | signoff-03, `make skew` |
| scan chains | 5 a tile, at most 2,000 flops | 84 at the top, longest 1,630, every chain shifted | signoff-03, `make scan-shift-tile scan-shift-top` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | signoff-03 |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 (top), 29 of 30 and 19 of 20 (tile) | signoff-03 |
| top global route overflow | none before detailed routing | 2 tracks on 2 edges, detailed route clean | top-grt-02 (open) |

The port rows are the block's Liberty views read in a wrapper, against the
budgets from the mean clock arrival at the port registers. The placed count
holds the standard cells without taps and fillers, with the clock tree,
repair and hold buffers that the layouts added.

## Release 1.0

Release 1.0 is commit 772f51f and the files that `make handoff` builds from it
into build/handoff/: the top's GDS, LEF, Liberty at SS and FF, netlist, SPEF
and SDC for each mode, the tile's abstract (LEF, Liberty at SS, TT and FF, GDS),
the floorplans and the run records. doc/integration.rst lists every file and
what it rests on.

- Closed: every target of the specification at both levels, flat timing and
  skew across the hierarchy, the outline of RTL freeze, and the release bars of
  the sign-off command (release-01).
- Open: the two tracks of global-route overflow at the top (signoff/pending).
  The SRAM views are the kit's typical-only fakeram models, so every figure
  that touches the SRAMs is an estimate, and their layouts are not in the GDS.
  No test patterns exist for the scan chains.
- Rebuild: `make signoff THREADS=8` from a clean checkout builds both levels to
  GDS, signs them off, runs the own checks and the hand-off check. On this
  machine (15 cores, 48 GB) it took 43 min 14 s, with at most 11.3 GB in one
  process (signoff-03). `make record` writes new sign-off figures after a
  change that moves them.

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

It runs the model's tests and the vector check, the testbench and its mutants
on the RTL at both levels, the tile's flow through placement with the placed
design checks, the equivalence proof of the placed tile netlist, the floorplan
and scan target check, and the early sign-off of both levels.

Other targets: the stages of each level (`synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `final-tile` and `-top`, `views-tile`, `views-top`), `eq-tile`,
`early-tile`, `early-top`, the own checks (`scan-shift-tile`, `scan-shift-top`,
`xcheck-top`, `targets-tile`, `targets-top`, `flat-timing`, `skew`, each with a
`fault-` twin that shows it failing on a bad input), `handoff`,
`check-handoff`, `record`, `bench` and `clean`. `make signoff` builds both
levels to GDS with their views, runs the sign-off command at the tile and then
at the top, judges the figures against runs/signoff.csv, and then runs the own
checks and the hand-off check.

## Open items

- `top_global_route` in signoff/pending: two tracks over the adjusted capacity
  at the end of the top's global route, at the pin edge of the lower pixel
  memory and at the north-west corner of tile (3,0) (runs/top-grt-02.rst). The
  detailed router ends with no violation.
- The SRAM views are typical-only black boxes, so the top's paths into them,
  their power and the IR drop near them are estimates.
- The surviving mutants, each shown to be invisible at the ports, are listed in
  tb/README.rst.

Open sign-off items stand in signoff/pending with their figures.
