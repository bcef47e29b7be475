# TOP
# Expects from the including Makefile: FORCE, input_hash, SYNTH, PNR, FLOW_MAKE, route_summary, CELL_DONT_USE and
# SYNTH_DONT_USE.
TOP_DESIGN ?= designs/ptr_top.json
TOP_BUILD ?= build/ptr_top
TOP := $(abspath $(TOP_BUILD))
top_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
TOP_SDC := constraints/ptr_top_func.sdc constraints/ptr_top_shift.sdc constraints/ptr_top_ports.sdc
TOP_RESULTS = $(TOP)/orfs/results/asap7/ptr_top/base
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Views of the hardened tile, from its own flow, and of the kit's memories.
TOP_TILE_VIEWS ?= $(abspath build/ptr_tile/views)
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/ptr_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/ptr_tile_SS.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/ptr_tile_FF.lib
TOP_TILE_GDS ?= $(abspath build/ptr_tile/6_final.gds)
TOP_MEMORY_LEFS = $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_64x256.lef
TOP_CELL_LEFS = $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_MEMORY_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(TOP_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
TOP_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)

# The platform sets its own wire values and DONT_USE_CELLS over the design's, so ours go on the command line.
TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ptr_top/config.mk WORK_HOME=$(TOP)/orfs TOP_BUILD=$(TOP) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TILE_GDS=$(TOP_TILE_GDS) \
	SET_RC_TCL=$(CURDIR)/flow/ptr_top/set_rc.tcl DONT_USE_CELLS='$(CELL_DONT_USE)' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
# Options of the floorplan's plan step beyond its defaults, such as "--mouth 20", for trials.
TOP_PLAN_OPTIONS ?=
TOP_FLOORPLAN = openroad -python -exit flow/floorplan_top.py --tech-lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--lef $(TOP_TILE_LEF) $(foreach lef,$(TOP_MEMORY_LEFS),--lef $(lef))
TOP_STAGE = TOP_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_MEMORY_LIBS)' TOP_FAST_LIBS='$(TOP_TILE_FAST_LIB) $(TOP_MEMORY_LIBS)'

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top views-top image-top early-top early-top-synth clean-top

# SYNTHESIS
# The tile is a macro here: its RTL is read as a black box and its timing comes from its view. Where the
# tile has no views yet, as in CI, which does not route it, the box has only its RTL's ports.
synth-top: $(TOP)/synth/ptr_top.v

top_synth_views = $(wildcard $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF))

# The spare flops and their gate join the netlist after synthesis, from the level's spare settings.
top_spare_settings = $(shell grep -E '^export (SPARE_|SCAN_ENABLE)' flow/ptr_top/config.mk)

$(TOP)/synth/inputs.sha: FORCE
	$(call input_hash,$(TOP_DESIGN) $(top_files) $(TOP_SDC) $(top_synth_views) tools/synth.tcl flow/spare_netlist.py,$(SYNTH) \
		$(SYNTH_DONT_USE) $(top_synth_views) $(top_spare_settings))

$(TOP)/synth/ptr_top.v: $(TOP)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTH) -top ptr_top -files "$(top_files)" -sdc constraints/ptr_top_func.sdc -blackbox ptr_tile \
		-libs "$(wildcard $(TOP_TILE_SLOW_LIB)) $(TOP_MEMORY_LIBS)" -lefs "$(wildcard $(TOP_TILE_LEF)) $(TOP_MEMORY_LEFS)" \
		-dont_use "$(SYNTH_DONT_USE)" -out $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(call synth_summary,$(@D)/synth.log)
	python3 flow/spare_netlist.py --netlist $@ --top ptr_top --config flow/ptr_top/config.mk
	touch $@

# FLOORPLAN
floorplan-top: $(TOP)/2_floorplan.def

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/ptr_top.v $(TOP_TILE_VIEWS)/ptr_tile.lef FORCE
	$(call input_hash,$(TOP)/synth/ptr_top.v $(TOP_SDC) $(TOP_VIEWS) signoff/ptr_top.limits.toml flow/floorplan_top.py \
		flow/ptr_top/config.mk flow/ptr_top/set_rc.tcl flow/keep_spares.tcl flow/ptr_top/post_floorplan.tcl flow/ptr_top/tapcell.tcl \
		flow/ptr_top/write_def.tcl flow/scan/swap_flops.tcl,$(TOP_FLOW) $(TOP_FLOORPLAN) $(TOP_PLAN_OPTIONS))

$(TOP)/2_floorplan.def: $(TOP)/floorplan/inputs.sha
	$(TOP_FLOORPLAN) plan --limits signoff/ptr_top.limits.toml --tile-lib $(TOP_TILE_SLOW_LIB) $(TOP_PLAN_OPTIONS) \
		--out $(TOP)/floorplan > $(TOP)/floorplan/plan.log 2>&1 \
		|| (tail -20 $(TOP)/floorplan/plan.log; false)
	rm -rf $(TOP)/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/ptr_top.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/ptr_top_func.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan > $(TOP)/floorplan/flow.log 2>&1 || (tail -30 $(TOP)/floorplan/flow.log; false)
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP)/2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP)/2_floorplan.odb
	STAGE_DB=$(TOP)/2_floorplan.odb STAGE_DEF=$@.new $(TOP_STAGE) $(PNR) flow/ptr_top/write_def.tcl \
		> $(TOP)/floorplan/def.log 2>&1 || (tail -20 $(TOP)/floorplan/def.log; false)
	$(TOP_FLOORPLAN) $(foreach lef,$(TOP_CELL_LEFS),--lef $(lef)) sources --def $@.new --config signoff/ptr_top.toml \
		--out $(TOP)/floorplan/power_sources.toml > $(TOP)/floorplan/sources.log 2>&1 || (tail -20 $(TOP)/floorplan/sources.log; false)
	mv $@.new $@

# PLACEMENT
# Global and detailed placement; the timing reports are taken after each at the slow corner, and a global
# route on the floorplan's layers estimates the channels' congestion.
top_layers = $(shell sed -n 's/^export M[AI][XN]_ROUTING_LAYER = //p' $(TOP)/floorplan/floorplan.mk)
place-top: $(TOP)/3_place.def

$(TOP)/place/inputs.sha: $(TOP)/2_floorplan.def FORCE
	$(call input_hash,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_VIEWS) flow/ptr_top/config.mk flow/ptr_top/set_rc.tcl \
		flow/scan/stitch_chains.tcl flow/post_place_skip_io.tcl flow/spares.tcl flow/ptr_top/report_timing.tcl flow/ptr_top/write_def.tcl \
		flow/ptr_top/route_estimate.tcl,$(TOP_FLOW))

$(TOP)/3_place.def: $(TOP)/place/inputs.sha
	rm -f $(TOP_RESULTS)/3_* $(TOP)/3_*
	mkdir -p $(TOP)/scan
	$(TOP_FLOW) place > $(TOP)/place/flow.log 2>&1 || (tail -30 $(TOP)/place/flow.log; false)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/3_place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/3_place.sdc
	STAGE_DB=$(TOP)/3_3_place_gp.odb STAGE_SDC=constraints/ptr_top_func.sdc STAGE_REPORT=$(TOP)/place/timing_gp.rpt \
		$(TOP_STAGE) $(PNR) flow/ptr_top/report_timing.tcl > $(TOP)/place/timing_gp.log 2>&1
	STAGE_DB=$(TOP)/3_place.odb STAGE_SDC=constraints/ptr_top_func.sdc STAGE_REPORT=$(TOP)/place/timing_dp.rpt \
		$(TOP_STAGE) $(PNR) flow/ptr_top/report_timing.tcl > $(TOP)/place/timing_dp.log 2>&1
	STAGE_DB=$(TOP)/3_place.odb STAGE_DEF=$@.new $(TOP_STAGE) $(PNR) flow/ptr_top/write_def.tcl \
		> $(TOP)/place/def.log 2>&1 || (tail -20 $(TOP)/place/def.log; false)
	STAGE_DB=$(TOP)/3_place.odb STAGE_LAYERS="$(top_layers)" STAGE_GUIDES=$(TOP)/place/route.guide \
		$(PNR) flow/ptr_top/route_estimate.tcl > $(TOP)/place/route_estimate.log 2>&1 || (tail -20 $(TOP)/place/route_estimate.log; false)
	head -2 $(TOP)/place/timing_gp.rpt $(TOP)/place/timing_dp.rpt
	$(call route_summary,$(TOP)/place/route_estimate.log)
	mv $@.new $@

# CLOCK TREE
# The tree, then timing repair with the port budgets counted from the mean clock arrival. The reports are
# taken with propagated clocks at the slow corner, the tiles' latencies with their inner trees.
cts-top: $(TOP)/4_cts.def

$(TOP)/cts/inputs.sha: $(TOP)/3_place.def FORCE
	$(call input_hash,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_VIEWS) flow/ptr_top/config.mk flow/ptr_top/set_rc.tcl \
		flow/ptr_top/pre_cts.tcl flow/ptr_top/broadcast_trunks.tcl flow/ptr_top/post_cts.tcl flow/ptr_top/report_timing.tcl \
		flow/ptr_top/write_def.tcl,$(TOP_FLOW))

$(TOP)/4_cts.def: $(TOP)/cts/inputs.sha
	rm -f $(TOP_RESULTS)/4_* $(TOP)/4_*
	$(TOP_FLOW) cts > $(TOP)/cts/flow.log 2>&1 || (tail -30 $(TOP)/cts/flow.log; false)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/4_cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/4_cts.sdc
	STAGE_DB=$(TOP)/4_cts.odb STAGE_SDC=constraints/ptr_top_func.sdc STAGE_CLOCK_TREE=1 STAGE_REPORT=$(TOP)/cts/timing.rpt \
		$(TOP_STAGE) $(PNR) flow/ptr_top/report_timing.tcl > $(TOP)/cts/timing.log 2>&1 || (tail -20 $(TOP)/cts/timing.log; false)
	STAGE_DB=$(TOP)/4_cts.odb STAGE_DEF=$@.new $(TOP_STAGE) $(PNR) flow/ptr_top/write_def.tcl \
		> $(TOP)/cts/def.log 2>&1 || (tail -20 $(TOP)/cts/def.log; false)
	head -2 $(TOP)/cts/timing.rpt
	grep -A8 "^Clock clk" $(TOP)/cts/timing.rpt | head -12
	mv $@.new $@

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, which the router refuses to end with.
# Timing is read on the global routes at both corners and in both modes.
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_FLOW = $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) PRE_GLOBAL_ROUTE_TCL=$(PNR_GLOBAL_ROUTE_HOOK)
# $(call top_report,database,parasitics,folder)
top_report = for mode in func shift; do \
		STAGE_DB=$(1) STAGE_PARASITICS=$(2) STAGE_SDC=constraints/ptr_top_$$mode.sdc STAGE_CLOCK_TREE=1 \
			STAGE_REPORT=$(3)/timing_$$mode.rpt $(TOP_STAGE) $(PNR) flow/ptr_top/report_timing.tcl \
			> $(3)/timing_$$mode.log 2>&1 || { tail -20 $(3)/timing_$$mode.log; exit 1; }; \
		echo $$mode; head -2 $(3)/timing_$$mode.rpt; \
	done

grt-top: $(TOP)/5_1_grt.odb

$(TOP)/grt/inputs.sha: $(TOP)/4_cts.def FORCE
	$(call input_hash,$(TOP)/4_cts.odb $(TOP)/4_cts.sdc $(TOP_SDC) $(TOP_VIEWS) flow/ptr_top/config.mk flow/ptr_top/set_rc.tcl \
		flow/ptr_top/report_timing.tcl $(PNR_GLOBAL_ROUTE_HOOK),$(TOP_ROUTE_FLOW))

$(TOP)/5_1_grt.odb: $(TOP)/grt/inputs.sha
	rm -f $(TOP_RESULTS)/[56]_* $(TOP)/[56]_* $(TOP_RESULTS)/route.guide $(TOP)/route.guide
	cp $(TOP)/4_cts.odb $(TOP)/4_cts.sdc $(TOP_RESULTS)/
	$(TOP_ROUTE_FLOW) do-5_1_grt > $(TOP)/grt/flow.log 2>&1 || (tail -30 $(TOP)/grt/flow.log; false)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP)/5_1_grt.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP)/route.guide
	$(call top_report,$(TOP_RESULTS)/5_1_grt.odb,global_routing,$(TOP)/grt)
	$(call route_summary,$(TOP)/grt/flow.log)
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
# Antenna repair and the filler cells come with it.
route-top: $(TOP)/5_route.odb

$(TOP)/route/inputs.sha: $(TOP)/5_1_grt.odb FORCE
	$(call input_hash,$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.sdc $(TOP)/route.guide flow/ptr_top/config.mk,$(TOP_ROUTE_FLOW))

$(TOP)/5_route.odb: $(TOP)/route/inputs.sha
	rm -f $(TOP_RESULTS)/5_[23]* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_* $(TOP)/5_route* $(TOP)/6_*
	cp $(TOP)/5_1_grt.odb $(TOP)/5_1_grt.sdc $(TOP_RESULTS)/
	cp $(TOP)/route.guide $(TOP_RESULTS)/route.guide
	$(TOP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP)/route/flow.log 2>&1 \
		|| (tail -30 $(TOP)/route/flow.log; false)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/5_route.sdc
	$(call drc_summary,$(TOP)/route/flow.log)
	cp $(TOP_RESULTS)/5_route.odb $@

# FINAL
# The final database, DEF, netlist and parasitics, the GDS with the cells', the tile's and the memories'
# layouts merged in, and the timing on the extracted parasitics at both corners and in both modes.
final-top: $(TOP)/6_final.gds

$(TOP)/final/inputs.sha: $(TOP)/5_route.odb FORCE
	$(call input_hash,$(TOP)/5_route.odb $(TOP)/5_route.sdc $(TOP_SDC) $(TOP_VIEWS) $(TOP_TILE_GDS) flow/ptr_top/config.mk \
		flow/ptr_top/set_rc.tcl flow/ptr_top/pre_final_report.tcl flow/ptr_top/report_timing.tcl,$(TOP_FLOW))

$(TOP)/6_final.gds: $(TOP)/final/inputs.sha
	rm -f $(TOP_RESULTS)/6_* $(TOP)/6_*
	cp $(TOP)/5_route.odb $(TOP)/5_route.sdc $(TOP_RESULTS)/
	$(TOP_FLOW) do-finish do-gds > $(TOP)/final/flow.log 2>&1 || (tail -30 $(TOP)/final/flow.log; false)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v \
		$(TOP_RESULTS)/6_final.spef $(TOP)/
	$(call top_report,$(TOP)/6_final.odb,$(TOP)/6_final.spef,$(TOP)/final)
	cp $(TOP_RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
# The top's abstract and its timing models at SS and FF, each corner in a session of its own, with the
# tile's view of that corner and the memories' only view.
TOP_HANDOFF = $(TOP)/views

views-top: $(TOP_HANDOFF)/ptr_top.lef

$(TOP_HANDOFF)/inputs.sha: $(TOP)/6_final.gds FORCE
	$(call input_hash,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_SDC) $(TOP_VIEWS) flow/write_views.tcl \
		flow/ptr_top/set_rc.tcl,$(PNR))

$(TOP_HANDOFF)/ptr_top.lef: $(TOP_HANDOFF)/inputs.sha
	rm -rf $(TOP_HANDOFF)/new
	mkdir -p $(TOP_HANDOFF)/new
	for corner in SS FF; do \
		env SDC_DRIVERS=0 SDC_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TOP)/6_final.odb STAGE_SPEF=$(TOP)/6_final.spef \
			STAGE_SDC=constraints/ptr_top_func.sdc VIEW_LIB=$(TOP_HANDOFF)/new/ptr_top_$$corner.lib \
			VIEW_MACRO_LEFS="$(TOP_TILE_LEF) $(TOP_MEMORY_LEFS)" \
			VIEW_MACRO_LIBS="$(TOP_TILE_VIEWS)/ptr_tile_$$corner.lib $(TOP_MEMORY_LIBS)" \
			$$([ $$corner = SS ] && echo VIEW_LEF=$(TOP_HANDOFF)/new/ptr_top.lef) VIEW_SET_RC=flow/ptr_top/set_rc.tcl \
			$(PNR) flow/write_views.tcl > $(TOP_HANDOFF)/new/$$corner.log 2>&1 \
			|| { tail -20 $(TOP_HANDOFF)/new/$$corner.log; exit 1; }; \
	done
	cp $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc $(TOP_HANDOFF)/new/
	mv $(TOP_HANDOFF)/new/* $(TOP_HANDOFF)/
	rmdir $(TOP_HANDOFF)/new

# PICTURE
# The cells show only in a large picture, which is then scaled down for the documents.
TOP_IMAGE = doc/images/ptr_top_layout.png

image-top: $(TOP)/6_final.gds
	QT_QPA_PLATFORM=offscreen openroad -python -exit flow/layout_image.py --def $(TOP)/6_final.def --out $(TOP)/final/layout.png \
		--width 2400 $(foreach lef,$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_TILE_LEF) \
		$(TOP_MEMORY_LEFS),--lef $(lef)) > $(TOP)/final/layout.log 2>&1 || (tail -20 $(TOP)/final/layout.log; false)
	mkdir -p $(dir $(TOP_IMAGE))
	convert $(TOP)/final/layout.png -resize 1000x -colors 64 $(TOP_IMAGE)

# EARLY SIGN-OFF
# CI places only the tile, so its early check of the top reads the synthesized netlist, with the tile's
# views where they exist and as a bare black box where they don't.
early-top: place-top
	signoff run signoff/ptr_top.toml --early $(TOP)/3_place.def -D tile_views=$(TOP_TILE_VIEWS) --out build/signoff-early-top

early-top-synth: synth-top
	signoff run signoff/ptr_top.toml --early $(TOP)/synth/ptr_top.v -D tile_views=$(TOP_TILE_VIEWS) \
		--out build/signoff-early-top-synth

clean-top:
	rm -rf $(TOP_BUILD) build/signoff-early-top build/signoff-early-top-synth
