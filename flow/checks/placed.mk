# PLACED DESIGN CHECKS
# Constraint queries that match nothing, unconstrained endpoints, illegal macros and open supplies.
.PHONY: check-placed-tile check-model ci

check-placed-tile: $(TILE)/3_place.def
	STAGE_DB=$(TILE)/3_place.odb STAGE_SDC=constraints/ptr_tile_func.sdc \
		$(PNR) flow/checks/placed.tcl > $(TILE)/place/check_placed.log 2>&1 || \
		(grep -E "FAIL|unmatched|Warning" $(TILE)/place/check_placed.log; false)
	grep PASS $(TILE)/place/check_placed.log

# REFERENCE MODEL
check-model:
	python3 -m unittest discover -s model
	python3 model/gen_cases.py --check

# FUNCTION
# The testbench on the RTL, and its mutants, at each level.
SIGNOFF_CI = build/signoff-ci
.PHONY: function-tile function-top
function-tile:
	signoff run signoff/ptr_tile.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/ptr_tile
function-top:
	signoff run signoff/ptr_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/ptr_top

# CONTINUOUS INTEGRATION
ci: check-model function-top function-tile place-tile check-placed-tile check-tile eq-tile early-tile early-top-synth

# TESTBENCH IN THE SIMULATOR
BENCH_TESTS = workload overflow backpressure saturation sparse cull empty ring hold core_reset ring_reset bus
.PHONY: bench $(addprefix bench-,$(BENCH_TESTS))
bench: $(addprefix bench-,$(BENCH_TESTS))
$(addprefix bench-,$(BENCH_TESTS)): bench-%:
	@mkdir -p build/bench-sim
	$(call sim_run,tb/bench.f,ptr_top_tb,+test=$* +period_ns=1) > build/bench-sim/$*.log 2>&1 || (tail -5 build/bench-sim/$*.log; false)
	@tail -1 build/bench-sim/$*.log
