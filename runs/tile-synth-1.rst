tile-synth-1: first synthesis and the number of evaluators
===========================================================

The requirements accept 2 to 4 evaluators a tile once trial synthesis gives the
tile's size, and ask for the value that brings the tile nearest 29,000 cells
while the bin time holds. Two evaluators give 8N + 40 cycles for a bin of N
full-coverage splats and miss the 6N + 40 bound, so only 3 and 4 were
synthesized. Both runs use the project's synthesis script at the slow corner
(LVT first, SLVT allowed, every register kept under its RTL name, the register
file kept as its own module) with the tile's functional constraints at 1.0 GHz,
on the RTL of commit 284f709.

==========  ======  =========  ===========  ===========================  ==================
E           cells   registers  area (um2)   register file share of area  estimate at 1 GHz
==========  ======  =========  ===========  ===========================  ==================
3           28,731  6,353      4,236.7      1,118.4 um2, 26.4%           met, 1 ps to spare
4           31,996  6,613      4,688.4      1,392.1 um2, 29.7%           met, 0 ps to spare
==========  ======  =========  ===========  ===========================  ==================

Three evaluators are 269 cells from 29,000 and four are 2,996 above it, so
``EVALUATORS`` stays at 3, which also keeps the bin time at 6N + 1 cycles for
full-coverage bins (bench ``+test=workload``).

The synthesizer's own path report is more pessimistic than its layout estimate.
Its worst path at E = 3 runs from ``u_issue.mask[1]`` through the rank adders of
the issue logic into ``g_evaluator[2].u_evaluator.stage1_index[0]``, 82 ps short
before placement. Placement and repair closed it (tile-place-1, +16.1 ps after
detailed placement), so the RTL was left as it is.

Not run: E = 2 (excluded by the bin time).

The register file share at E = 4 was not measured in the first run. It was
measured later (run tile-synth-e4-2) by the same synthesis of the RTL of commit
dd4883d with ``EVALUATORS`` set to 4 in a copy of the package, which gave the
same 31,996 cells and 4,688.4 um2 as the first run. At E = 3 the current RTL
also synthesizes to the first run's 28,731 cells and 4,236.7 um2.
