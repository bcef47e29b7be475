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
	TILE_BUILD=$(TILE) DONT_USE_CELLS='$(CELL_DONT_USE)' \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-tile floorplan-tile place-tile check-tile eq-tile early-tile clean-tile clean

synth-tile: $(TILE)/synth/ptr_tile.v

$(TILE)/synth/inputs.sha: FORCE
	$(call input_hash,$(TILE_DESIGN) $(tile_files) $(TILE_SDC) tools/synth.tcl,$(call synth,ptr_tile,,,ptr_pixel_rf,$(SYNTH_DONT_USE),))

$(TILE)/synth/ptr_tile.v: $(TILE)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synth,ptr_tile,$(tile_files),constraints/ptr_tile_func.sdc,ptr_pixel_rf,$(SYNTH_DONT_USE),$(@D)) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(call synth_summary,$(@D)/synth.log)
	touch $@

floorplan-tile: $(TILE)/2_floorplan.odb

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/ptr_tile.v FORCE
	$(call input_hash,$(TILE)/synth/ptr_tile.v $(TILE)/synth/area.rpt $(TILE_SDC) flow/floorplan_tile.py \
		flow/ptr_tile/config.mk flow/ptr_tile/post_floorplan.tcl flow/ptr_tile/pdn.tcl flow/scan/swap_flops.tcl,$(TILE_FLOW))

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
		flow/ptr_tile/report_timing.tcl,$(TILE_FLOW))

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

check-tile: place-tile
	python3 scripts/check_floorplan.py --def $(TILE)/3_place.def --floorplan $(TILE)/floorplan/floorplan.json \
		--config flow/ptr_tile/config.mk

early-tile: place-tile
	signoff run signoff/ptr_tile.toml --early $(TILE)/3_place.def --out build/signoff-early-tile

# The equivalence run works in the real build folder, not through the build link.
TILE_EQ = $(realpath $(TILE))/eq

eq-tile: $(TILE)/eq/passed

$(TILE)/eq/inputs.sha: $(TILE)/3_place.def FORCE
	$(call input_hash,$(TILE)/3_place.odb $(tile_files) flow/scan/strip_scan_outputs.tcl tools/tools.mk,$(EQ))

$(TILE)/eq/passed: $(TILE)/eq/inputs.sha
	$(file >$(TILE)/eq-job.yaml,$(call eq_job,ptr_tile,$(ASAP7_LIBS),clk ring_clk,scan_en))
	rm -rf $(TILE_EQ)/inputs $@
	mkdir -p $(TILE_EQ)/inputs
	mv $(TILE)/eq-job.yaml $(TILE_EQ)/job.yaml
	$(call eq_reference,ptr_tile,$(ASAP7_LIBS),scan_out,$(TILE_EQ)/inputs/reference.v,$(tile_files)) \
		> $(TILE_EQ)/reference.log 2>&1
	STAGE_DB=$(TILE)/3_place.odb STAGE_NETLIST=$(TILE_EQ)/inputs/netlist.v SCAN_OUT=scan_out \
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
