FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk

.PHONY: FORCE

# CELLS
# Flops without a scan twin and latches are barred, so every register maps to DFFHQN and can become SDFH.
CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
SYNTH_DONT_USE := $(CELL_DONT_USE) SDF* ICG*
ASAP7_LIBS = $(sort $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# A stage is redone when the content of its inputs or its settings change: each stage's inputs.sha
# is rewritten only then, and the stage's result depends on it.
define input_hash
	@mkdir -p $(@D)
	@(sha256sum $(1); echo '$(2)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TILE
TILE_DESIGN ?= designs/ptr_tile.json
TILE_BUILD ?= build/ptr_tile
TILE := $(abspath $(TILE_BUILD))
tile_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_DESIGN)'))['files']))")
TILE_SDC := constraints/ptr_tile_func.sdc constraints/ptr_tile_shift.sdc constraints/ptr_tile_ports.sdc
TILE_RESULTS = $(TILE)/orfs/results/asap7/ptr_tile/base
# The flow's make redoes every stage unless the synthesized netlist and its constraints count as old,
# and the platform overwrites the barred cells unless they come from the command line.
TILE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ptr_tile/config.mk WORK_HOME=$(TILE)/orfs \
	TILE_BUILD=$(TILE) DONT_USE_CELLS='$(CELL_DONT_USE)' SET_RC_TCL=$(CURDIR)/flow/ptr_tile/set_rc.tcl \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile views-tile image-tile check-tile \
	eq-tile early-tile clean-tile clean

synth-tile: $(TILE)/synth/ptr_tile.v

# The spare flops and their gate join the netlist after synthesis, from the level's spare settings.
tile_spare_settings = $(shell grep -E '^export (SPARE_|SCAN_ENABLE)' flow/ptr_tile/config.mk)

$(TILE)/synth/inputs.sha: FORCE
	$(call input_hash,$(TILE_DESIGN) $(tile_files) $(TILE_SDC) tools/synth.tcl flow/spare_netlist.py,$(call synth,ptr_tile,,,ptr_pixel_rf,$(SYNTH_DONT_USE),) \
		$(tile_spare_settings))

$(TILE)/synth/ptr_tile.v: $(TILE)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synth,ptr_tile,$(tile_files),constraints/ptr_tile_func.sdc,ptr_pixel_rf,$(SYNTH_DONT_USE),$(@D)) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(call synth_summary,$(@D)/synth.log)
	python3 flow/spare_netlist.py --netlist $@ --top ptr_tile --config flow/ptr_tile/config.mk
	touch $@

floorplan-tile: $(TILE)/2_floorplan.odb

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/ptr_tile.v FORCE
	$(call input_hash,$(TILE)/synth/ptr_tile.v $(TILE)/synth/area.rpt $(TILE_SDC) flow/floorplan_tile.py \
		flow/ptr_tile/config.mk flow/keep_spares.tcl flow/ptr_tile/post_floorplan.tcl flow/ptr_tile/pdn.tcl \
		flow/scan/swap_flops.tcl,$(TILE_FLOW))

$(TILE)/2_floorplan.odb: $(TILE)/floorplan/inputs.sha
	python3 flow/floorplan_tile.py --area $(TILE)/synth/area.rpt --netlist $(TILE)/synth/ptr_tile.v --out $(TILE)/floorplan
	rm -rf $(TILE)/orfs
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/ptr_tile.v $(TILE_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/ptr_tile_func.sdc)" > $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) floorplan > $(TILE)/floorplan/flow.log 2>&1 || (tail -30 $(TILE)/floorplan/flow.log; false)
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE)/2_floorplan.sdc
	cp $(TILE_RESULTS)/2_floorplan.odb $@

place-tile: $(TILE)/3_place.def

$(TILE)/place/inputs.sha: $(TILE)/2_floorplan.odb FORCE
	$(call input_hash,$(TILE)/2_floorplan.odb $(TILE_SDC) flow/ptr_tile/config.mk flow/scan/stitch_chains.tcl \
		flow/post_place_skip_io.tcl flow/spares.tcl flow/ptr_tile/report_timing.tcl flow/ptr_tile/set_rc.tcl,$(TILE_FLOW))

$(TILE)/3_place.def: $(TILE)/place/inputs.sha
	rm -f $(TILE_RESULTS)/3_* $(TILE)/3_*
	mkdir -p $(TILE)/scan
	$(TILE_FLOW) place > $(TILE)/place/flow.log 2>&1 || (tail -30 $(TILE)/place/flow.log; false)
	cp $(TILE_RESULTS)/3_1_place_gp_skip_io.odb $(TILE)/3_1_place_scan.odb
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE)/3_3_place_gp.odb
	cp $(TILE_RESULTS)/3_place.odb $(TILE)/3_place.odb
	cp $(TILE_RESULTS)/3_place.sdc $(TILE)/3_place.sdc
	STAGE_DB=$(TILE)/3_3_place_gp.odb STAGE_SDC=constraints/ptr_tile_func.sdc STAGE_REPORT=$(TILE)/place/timing_gp.rpt \
		$(PNR) flow/ptr_tile/report_timing.tcl > $(TILE)/place/timing_gp.log 2>&1
	STAGE_DB=$(TILE)/3_place.odb STAGE_SDC=constraints/ptr_tile_func.sdc STAGE_REPORT=$(TILE)/place/timing_dp.rpt \
		STAGE_DEF=$@.new STAGE_NETLIST=$(TILE)/3_place.v $(PNR) flow/ptr_tile/report_timing.tcl > $(TILE)/place/timing_dp.log 2>&1
	head -3 $(TILE)/place/timing_gp.rpt $(TILE)/place/timing_dp.rpt
	mv $@.new $@

# CLOCK TREE
# Each later stage starts from the saved database of the one before, put back into the flow's results.
# A stage removes only its own results: a later stage whose inputs come out equal is not redone.
TILE_REPORT = STAGE_SDC=constraints/ptr_tile_func.sdc STAGE_TREE=1 $(PNR) flow/ptr_tile/report_timing.tcl

cts-tile: $(TILE)/4_cts.odb

$(TILE)/cts/inputs.sha: $(TILE)/3_place.def FORCE
	$(call input_hash,$(TILE)/3_place.odb $(TILE)/3_place.sdc $(TILE_SDC) flow/ptr_tile/config.mk flow/ptr_tile/post_cts.tcl \
		flow/ptr_tile/set_rc.tcl flow/ptr_tile/report_timing.tcl,$(TILE_FLOW))

$(TILE)/4_cts.odb: $(TILE)/cts/inputs.sha
	rm -f $(TILE_RESULTS)/[456]_* $(TILE)/4_*
	cp $(TILE)/3_place.odb $(TILE)/3_place.sdc $(TILE_RESULTS)/
	$(TILE_FLOW) do-cts > $(TILE)/cts/flow.log 2>&1 || (tail -30 $(TILE)/cts/flow.log; false)
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE)/4_cts.sdc
	STAGE_DB=$(TILE_RESULTS)/4_cts.odb STAGE_REPORT=$(TILE)/cts/timing.rpt $(TILE_REPORT) > $(TILE)/cts/timing.log 2>&1 \
		|| (tail -20 $(TILE)/cts/timing.log; false)
	head -1 $(TILE)/cts/timing.rpt
	cp $(TILE_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, which the router refuses to end with.
TILE_ROUTE_FLOW = $(TILE_FLOW) NUM_CORES=8

grt-tile: $(TILE)/5_1_grt.odb

$(TILE)/grt/inputs.sha: $(TILE)/4_cts.odb FORCE
	$(call input_hash,$(TILE)/4_cts.odb $(TILE)/4_cts.sdc flow/ptr_tile/config.mk flow/ptr_tile/set_rc.tcl \
		flow/ptr_tile/report_timing.tcl,$(TILE_ROUTE_FLOW))

$(TILE)/5_1_grt.odb: $(TILE)/grt/inputs.sha
	rm -f $(TILE_RESULTS)/[56]_* $(TILE_RESULTS)/route.guide $(TILE)/5_1_* $(TILE)/route.guide
	cp $(TILE)/4_cts.odb $(TILE)/4_cts.sdc $(TILE_RESULTS)/
	$(TILE_ROUTE_FLOW) do-5_1_grt > $(TILE)/grt/flow.log 2>&1 || (tail -30 $(TILE)/grt/flow.log; false)
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE)/5_1_grt.sdc
	cp $(TILE_RESULTS)/route.guide $(TILE)/route.guide
	STAGE_DB=$(TILE_RESULTS)/5_1_grt.odb STAGE_PARASITICS=global_routing STAGE_REPORT=$(TILE)/grt/timing.rpt $(TILE_REPORT) \
		> $(TILE)/grt/timing.log 2>&1 || (tail -20 $(TILE)/grt/timing.log; false)
	head -1 $(TILE)/grt/timing.rpt
	$(call route_summary,$(TILE)/grt/flow.log)
	cp $(TILE_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
# Antenna repair, filler cells and the final check of the route come with it.
route-tile: $(TILE)/5_route.odb

$(TILE)/route/inputs.sha: $(TILE)/5_1_grt.odb FORCE
	$(call input_hash,$(TILE)/5_1_grt.odb $(TILE)/5_1_grt.sdc $(TILE)/route.guide flow/ptr_tile/config.mk,$(TILE_ROUTE_FLOW))

$(TILE)/5_route.odb: $(TILE)/route/inputs.sha
	rm -f $(TILE_RESULTS)/5_[23]* $(TILE_RESULTS)/5_route* $(TILE_RESULTS)/6_* $(TILE)/5_route*
	cp $(TILE)/5_1_grt.odb $(TILE)/5_1_grt.sdc $(TILE_RESULTS)/
	cp $(TILE)/route.guide $(TILE_RESULTS)/route.guide
	$(TILE_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TILE)/route/flow.log 2>&1 || (tail -30 $(TILE)/route/flow.log; false)
	cp $(TILE_RESULTS)/5_route.sdc $(TILE)/5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $@

# FINAL
# The final database, DEF, netlist and parasitics, and the GDS with the cells' layouts merged in. The GDS
# loses its dates, so that a rebuild of the same layout gives the same file for the top and for sign-off.
final-tile: $(TILE)/6_final.gds

$(TILE)/final/inputs.sha: $(TILE)/5_route.odb FORCE
	$(call input_hash,$(TILE)/5_route.odb $(TILE)/5_route.sdc flow/ptr_tile/config.mk flow/ptr_tile/report_timing.tcl \
		flow/ptr_tile/clear_gds_dates.py,$(TILE_FLOW))

$(TILE)/6_final.gds: $(TILE)/final/inputs.sha
	rm -f $(TILE_RESULTS)/6_* $(TILE)/6_*
	cp $(TILE)/5_route.odb $(TILE)/5_route.sdc $(TILE_RESULTS)/
	$(TILE_FLOW) do-finish do-gds > $(TILE)/final/flow.log 2>&1 || (tail -30 $(TILE)/final/flow.log; false)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v \
		$(TILE_RESULTS)/6_final.spef $(TILE)/
	STAGE_DB=$(TILE)/6_final.odb STAGE_PARASITICS=$(TILE)/6_final.spef STAGE_REPORT=$(TILE)/final/timing.rpt $(TILE_REPORT) \
		> $(TILE)/final/timing.log 2>&1 || (tail -20 $(TILE)/final/timing.log; false)
	head -1 $(TILE)/final/timing.rpt
	python3 flow/ptr_tile/clear_gds_dates.py $(TILE_RESULTS)/6_final.gds
	cp $(TILE_RESULTS)/6_final.gds $@

# VIEWS
# The abstract and the timing models at three corners, each corner in a session of its own.
# TILE_VIEWS_SOURCE=4_cts gives the top a first set from the clock tree stage, on placement estimates.
TILE_VIEWS_SOURCE ?= 6_final
TILE_VIEWS = $(TILE)/views
tile_views_input = $(if $(filter 6_final,$(TILE_VIEWS_SOURCE)),$(TILE)/6_final.gds,$(TILE)/$(TILE_VIEWS_SOURCE).odb)
tile_views_spef = $(if $(filter 6_final,$(TILE_VIEWS_SOURCE)),STAGE_SPEF=$(TILE)/6_final.spef)

views-tile: $(TILE_VIEWS)/ptr_tile.lef

$(TILE_VIEWS)/inputs.sha: $(tile_views_input) FORCE
	$(call input_hash,$(TILE)/$(TILE_VIEWS_SOURCE).odb $(if $(tile_views_spef),$(TILE)/6_final.spef) $(TILE_SDC) \
		flow/write_views.tcl flow/ptr_tile/set_rc.tcl,$(TILE_VIEWS_SOURCE) $(PNR))

$(TILE_VIEWS)/ptr_tile.lef: $(TILE_VIEWS)/inputs.sha
	rm -rf $(TILE_VIEWS)/new
	mkdir -p $(TILE_VIEWS)/new
	for corner in SS TT FF; do \
		env SDC_DRIVERS=0 SDC_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TILE)/$(TILE_VIEWS_SOURCE).odb $(tile_views_spef) \
			STAGE_SDC=constraints/ptr_tile_func.sdc VIEW_LIB=$(TILE_VIEWS)/new/ptr_tile_$$corner.lib \
			$$([ $$corner = SS ] && echo VIEW_LEF=$(TILE_VIEWS)/new/ptr_tile.lef) VIEW_SET_RC=flow/ptr_tile/set_rc.tcl \
			$(PNR) flow/write_views.tcl > $(TILE_VIEWS)/new/$$corner.log 2>&1 \
			|| { tail -20 $(TILE_VIEWS)/new/$$corner.log; exit 1; }; \
	done
	echo $(TILE_VIEWS_SOURCE) > $(TILE_VIEWS)/new/source
	mv $(TILE_VIEWS)/new/* $(TILE_VIEWS)/
	rmdir $(TILE_VIEWS)/new

# PICTURE
image-tile: doc/images/ptr_tile_layout.png

doc/images/ptr_tile_layout.png: $(TILE)/6_final.gds flow/ptr_tile/save_image.tcl
	env QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TILE)/6_final.def STAGE_IMAGE=$@ STAGE_IMAGE_RESOLUTION=0.25 \
		openroad -no_init -exit flow/ptr_tile/save_image.tcl > $(TILE)/final/image.log 2>&1 || (tail -20 $(TILE)/final/image.log; false)

check-tile: place-tile
	python3 scripts/check_floorplan.py --def $(TILE)/3_place.def --floorplan $(TILE)/floorplan/floorplan.json \
		--config flow/ptr_tile/config.mk

early-tile: place-tile
	signoff run signoff/ptr_tile.toml --early $(TILE)/3_place.def --out build/signoff-early-tile

# The equivalence run works in the real build folder, not through the build link.
# TILE_EQ_STAGE=6_final proves the routed netlist in place of the placed one.
TILE_EQ = $(realpath $(TILE))/eq
TILE_EQ_STAGE ?= 3_place
tile_eq_input = $(if $(filter 6_final,$(TILE_EQ_STAGE)),$(TILE)/6_final.gds,$(TILE)/3_place.def)

eq-tile: $(TILE)/eq/passed

$(TILE)/eq/inputs.sha: $(tile_eq_input) FORCE
	$(call input_hash,$(TILE)/$(TILE_EQ_STAGE).odb $(tile_files) flow/scan/strip_scan_outputs.tcl tools/tools.mk,$(EQ))

$(TILE)/eq/passed: $(TILE)/eq/inputs.sha
	$(file >$(TILE)/eq-job.yaml,$(call eq_job,ptr_tile,$(ASAP7_LIBS),clk ring_clk,scan_en))
	rm -rf $(TILE_EQ)/inputs $@
	mkdir -p $(TILE_EQ)/inputs
	mv $(TILE)/eq-job.yaml $(TILE_EQ)/job.yaml
	$(call eq_reference,ptr_tile,$(ASAP7_LIBS),scan_out,$(TILE_EQ)/inputs/reference.v,$(tile_files)) \
		> $(TILE_EQ)/reference.log 2>&1
	STAGE_DB=$(TILE)/$(TILE_EQ_STAGE).odb STAGE_NETLIST=$(TILE_EQ)/inputs/netlist.v SCAN_OUT=scan_out \
		$(PNR) flow/scan/strip_scan_outputs.tcl > $(TILE_EQ)/netlist.log 2>&1
	cp -r $(TILE)/synth/stages $(TILE_EQ)/inputs/stages
	cd $(TILE_EQ) && $(EQ) job.yaml > run.log 2>&1 || (tail -20 run.log; false)
	tail -3 $(TILE_EQ)/run.log
	touch $@

clean-tile:
	rm -rf $(TILE_BUILD) build/signoff-early-tile

clean: clean-tile

include flow/ptr_top/top.mk

clean: clean-top

include flow/checks/placed.mk

include scripts/checks.mk

include scripts/count.mk

include scripts/spares.mk

include scripts/power.mk

include flow/handoff.mk

# REFERENCE MODEL
check-model:
	python3 -m unittest discover -s model
	python3 model/gen_cases.py --check

# FUNCTION
# The testbench on the RTL, its coverage and its mutants, at each level.
SIGNOFF_CI = build/signoff-ci
.PHONY: function-tile function-top
function-tile:
	signoff run signoff/ptr_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ptr_tile
function-top:
	signoff run signoff/ptr_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ptr_top

# SIGN-OFF
# Every level to GDS and its hand-off views, the sign-off command at each level in turn, the project's own
# checks, and the hand-off folder with the integrator's check of it. Every step runs, and the target fails
# if any of them failed. The run's figures are judged against runs/signoff.csv.
.PHONY: signoff record
signoff: final-tile views-tile final-top views-top
	status=0; \
	signoff run signoff/ptr_tile.toml || status=1; \
	signoff run signoff/ptr_top.toml || status=1; \
	$(MAKE) checks THREADS=$(THREADS) || status=1; \
	$(MAKE) handoff-files check-handoff THREADS=$(THREADS) || status=1; \
	exit $$status

# After a change that moves the figures: the same sign-off runs, which then write their figures into
# runs/signoff.csv for the next run to be judged against. The file is committed with the change.
record: final-tile views-tile final-top views-top
	status=0; \
	signoff run signoff/ptr_tile.toml --record || status=1; \
	signoff run signoff/ptr_top.toml --record || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: check-model ci
ci: check-model function-top function-tile place-tile check-placed-tile \
	check-tile gates-placed-tile spares-placed-tile eq-tile early-tile early-top-synth

# The clock gate check on the placed tile, once the placement exists.
.PHONY: gates-placed-tile
gates-placed-tile: place-tile
	$(MAKE) --no-print-directory gates-tile SCAN_TILE_NETLIST=$(TILE)/3_place.v

# TESTBENCH IN THE SIMULATOR
BENCH_TESTS = workload overflow backpressure saturation sparse cull empty ring hold core_reset ring_reset bus
.PHONY: bench $(addprefix bench-,$(BENCH_TESTS))
bench: $(addprefix bench-,$(BENCH_TESTS))
$(addprefix bench-,$(BENCH_TESTS)): bench-%:
	@mkdir -p build/bench-sim
	$(call sim_run,tb/bench.f,ptr_top_tb,+test=$* +period_ns=1) > build/bench-sim/$*.log 2>&1 || (tail -5 build/bench-sim/$*.log; false)
	@grep -q "^BENCH PASS" build/bench-sim/$*.log || (tail -5 build/bench-sim/$*.log; false)
	@tail -1 build/bench-sim/$*.log
