# ECO 1: A ZERO-WEIGHT PIXEL LEAVES ITS STATE UNCHANGED
# Expects from the including Makefile: FORCE, input_hash, TILE, TOP, TOP_RESULTS, FLOW_MAKE, PNR, CELL_DONT_USE,
# ASAP7_LIBS, TOP_MEMORY_LIBS and TOP_MEMORY_LEFS.
# The released databases stay where the release flow puts them. The change is a patch to a copy of the
# sources, and the layout work is a stage on the released tile database. The top keeps its netlist and
# layout, and takes the new tile's GDS, LEF and Liberty.
ECO1 = build/eco1
ECO1_SOURCE = $(ECO1)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/verification.patch
ECO1_TILE_BUILD = $(ECO1)/ptr_tile
ECO1_TOP_BUILD = $(ECO1)/ptr_top
ECO1_TILE = $(abspath $(ECO1_TILE_BUILD))
ECO1_TOP = $(abspath $(ECO1_TOP_BUILD))
ECO1_TILE_RESULTS = $(ECO1_TILE)/orfs/results/asap7/ptr_tile/base
ECO1_TOP_RESULTS = $(ECO1_TOP)/orfs/results/asap7/ptr_top/base
ECO1_TILE_ARGS = TILE_BUILD=$(ECO1_TILE_BUILD) TILE_DESIGN=designs/ptr_tile_eco1.json
ECO1_TOP_ARGS = TOP_BUILD=$(ECO1_TOP_BUILD) TOP_DESIGN=designs/ptr_top_eco1.json TOP_TILE_VIEWS=$(ECO1_TILE)/views \
	TOP_TILE_GDS=$(ECO1_TILE)/6_final.gds

.PHONY: eco1-source eco1-synth-tile eco1-tile eco1-image eco1-loop eco1-views-tile eco1-top eco1-views-top eco1 eco1-handoff eco1-checks \
	signoff-eco1 record-eco1 fault-eco1-patch clean-eco1

# SOURCES
eco1-source: $(ECO1_SOURCE)/applied

$(ECO1)/source.sha: FORCE
	$(call input_hash,$(ECO1_PATCHES) $(sort $(shell find rtl tb model tests -type f)),)

$(ECO1_SOURCE)/applied: $(ECO1)/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model tests $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The patched RTL goes through the release's synthesis. Its netlist is the reference for equivalence and
# shows which registers change.
eco1-synth-tile: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory synth-tile $(ECO1_TILE_ARGS)

# ROUTED DATABASE
# The released floorplan files stay with the ECO build, since the flow's settings and the own checks read them.
ECO1_TILE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ptr_tile/config.mk WORK_HOME=$(ECO1_TILE)/orfs \
	TILE_BUILD=$(ECO1_TILE) DONT_USE_CELLS='$(CELL_DONT_USE)' SET_RC_TCL=$(CURDIR)/flow/ptr_tile/set_rc.tcl NUM_CORES=8

$(ECO1_TILE)/eco/inputs.sha: eco1-synth-tile FORCE
	$(call input_hash,$(TILE)/6_final.odb $(TILE)/6_final.v $(TILE)/6_final.def $(ECO1_TILE)/synth/ptr_tile.v \
		flow/eco/find_patch.py flow/eco/eco_route.tcl flow/ptr_tile/config.mk,$(ECO1_TILE_FLOW))

# In the release's own rules, run on the ECO build, this database counts as made.
ifneq ($(TILE),$(ECO1_TILE))
$(ECO1_TILE)/5_route.odb: $(ECO1_TILE)/eco/inputs.sha
	rm -rf $(ECO1_TILE)/orfs $(ECO1_TILE)/floorplan $(ECO1_TILE)/scan $(ECO1_TILE)/5_route.* $(ECO1_TILE)/6_*
	mkdir -p $(ECO1_TILE_RESULTS) $(ECO1_TILE)/scan
	cp -r $(TILE)/floorplan $(ECO1_TILE)/floorplan
	cp $(TILE)/2_floorplan.odb $(ECO1_TILE)/
	cp $(TILE)/scan/chains.json $(ECO1_TILE)/scan/
	python3 flow/eco/find_patch.py --layout $(TILE)/6_final.v --def $(TILE)/6_final.def \
		--patched $(ECO1_TILE)/synth/ptr_tile.v --top ptr_tile $(foreach lib,$(ASAP7_LIBS),--lib $(lib)) --prefix eco1 \
		--tcl $(ECO1_TILE)/eco/edits.tcl --summary $(ECO1_TILE)/eco/edits.json
	cp $(TILE)/6_final.odb $(ECO1_TILE_RESULTS)/eco_start.odb
	cp $(TILE)/6_final.sdc $(ECO1_TILE_RESULTS)/eco_start.sdc
	$(ECO1_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
		ECO_EDITS=$(ECO1_TILE)/eco/edits.tcl > $(ECO1_TILE)/eco/flow.log 2>&1
	grep -E "FLW-090[35]|DRT-0199|ANT-000[12]" $(ECO1_TILE)/eco/flow.log | tail -5
	! grep -E "^\[ERROR|^Error" $(ECO1_TILE)/eco/flow.log
	cp $(ECO1_TILE_RESULTS)/5_route.odb $(ECO1_TILE_RESULTS)/5_route.sdc $(ECO1_TILE)/
endif

# The patch finder given the released synthesis as the patched one must find no change and stop.
fault-eco1-patch: eco1-synth-tile
	mkdir -p build/checks-eco1/fault-patch
	! python3 flow/eco/find_patch.py --layout $(TILE)/6_final.v --def $(TILE)/6_final.def \
		--patched $(TILE)/synth/ptr_tile.v --top ptr_tile $(foreach lib,$(ASAP7_LIBS),--lib $(lib)) --prefix eco1 \
		--tcl build/checks-eco1/fault-patch/edits.tcl --summary build/checks-eco1/fault-patch/edits.json \
		> build/checks-eco1/fault-patch/log 2>&1
	cat build/checks-eco1/fault-patch/log
	grep -q "no register changes its next state" build/checks-eco1/fault-patch/log

# The release's final stage, views and picture, on the ECO build.
eco1-tile: $(ECO1_TILE)/5_route.odb
	$(MAKE) --no-print-directory final-tile $(ECO1_TILE_ARGS) -o $(ECO1_TILE)/5_route.odb

eco1-views-tile: eco1-tile
	$(MAKE) --no-print-directory views-tile $(ECO1_TILE_ARGS) -o $(ECO1_TILE)/6_final.gds

# Pictures of the ECO tile: the whole tile, and a close view of the new cells and their nets.
eco1-image: eco1-tile
	env QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO1_TILE)/6_final.def STAGE_IMAGE=doc/images/ptr_tile_eco1_layout.png \
		STAGE_ECO_IMAGE=$(ECO1_TILE)/eco/cells.png STAGE_IMAGE_RESOLUTION=0.25 ECO_CELLS='eco1_*' \
		openroad -no_init -exit flow/eco/save_image.tcl > $(ECO1_TILE)/eco/image.log 2>&1 || (tail -20 $(ECO1_TILE)/eco/image.log; false)
	convert $(ECO1_TILE)/eco/cells.png -resize 1000x -colors 64 doc/images/ptr_tile_eco1_cells.png

# Setup and hold of the released and the ECO tile, and the pixel-state loop's slack in each.
ECO1_LOOP = STAGE_SDC=constraints/ptr_tile_func.sdc $(PNR) flow/eco/report_loop.tcl

eco1-loop: eco1-tile
	STAGE_DB=$(TILE)/6_final.odb STAGE_SPEF=$(TILE)/6_final.spef $(ECO1_LOOP) > $(ECO1_TILE)/eco/loop_release.txt 2>&1
	STAGE_DB=$(ECO1_TILE)/6_final.odb STAGE_SPEF=$(ECO1_TILE)/6_final.spef $(ECO1_LOOP) > $(ECO1_TILE)/eco/loop_eco.txt 2>&1
	grep -h "^loop\|^summary" $(ECO1_TILE)/eco/loop_release.txt $(ECO1_TILE)/eco/loop_eco.txt

# TOP
# The released top database, netlist and parasitics. The DEF is written again from the database, and the
# GDS is merged again around the ECO tile.
ECO1_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ptr_top/config.mk WORK_HOME=$(ECO1_TOP)/orfs TOP_BUILD=$(ECO1_TOP) \
	TILE_LEF=$(ECO1_TILE)/views/ptr_tile.lef TILE_SLOW_LIB=$(ECO1_TILE)/views/ptr_tile_SS.lib \
	TILE_FAST_LIB=$(ECO1_TILE)/views/ptr_tile_FF.lib TILE_GDS=$(ECO1_TILE)/6_final.gds \
	SET_RC_TCL=$(CURDIR)/flow/ptr_top/set_rc.tcl DONT_USE_CELLS='$(CELL_DONT_USE)'

eco1-top: $(ECO1_TOP)/6_final.gds

$(ECO1_TOP)/inputs.sha: eco1-views-tile FORCE
	$(call input_hash,$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc \
		$(TOP)/6_final.gds $(ECO1_TILE)/6_final.gds $(ECO1_TILE)/views/ptr_tile.lef flow/ptr_top/config.mk scripts/write_stage.tcl,$(ECO1_TOP_FLOW))

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/inputs.sha
	rm -rf $(ECO1_TOP)/orfs $(ECO1_TOP)/floorplan $(ECO1_TOP)/scan $(ECO1_TOP)/6_* $(ECO1_TOP)/views
	mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP)/orfs/logs/asap7/ptr_top/base $(ECO1_TOP)/scan $(ECO1_TOP)/final
	cp -r $(TOP)/floorplan $(ECO1_TOP)/floorplan
	cp $(TOP)/scan/chains.json $(ECO1_TOP)/scan/
	cp $(addprefix $(TOP)/6_final.,odb v spef sdc) $(ECO1_TOP)/
	STAGE_DB=$(ECO1_TOP)/6_final.odb STAGE_DEF=$(ECO1_TOP)/6_final.def $(PNR) scripts/write_stage.tcl \
		> $(ECO1_TOP)/final/def.log 2>&1 || (tail -5 $(ECO1_TOP)/final/def.log; false)
	cp $(addprefix $(ECO1_TOP)/6_final.,odb def v spef sdc) $(ECO1_TOP_RESULTS)/
	$(ECO1_TOP_FLOW) do-gds > $(ECO1_TOP)/final/flow.log 2>&1 || (tail -30 $(ECO1_TOP)/final/flow.log; false)
	cp $(ECO1_TOP_RESULTS)/6_final.gds $@

eco1-views-top: eco1-top
	$(MAKE) --no-print-directory views-top $(ECO1_TOP_ARGS) -o $(ECO1_TOP)/6_final.gds

eco1: eco1-views-tile eco1-views-top

# HAND-OFF
# Release 1.1's hand-off folder, collected from the ECO builds and read back as the integrator reads it.
ECO1_HANDOFF_ARGS = $(ECO1_TILE_ARGS) $(ECO1_TOP_ARGS) HANDOFF=build/handoff-eco1 HANDOFF_CHECK=build/checks-eco1/check-handoff

eco1-handoff: eco1
	$(MAKE) --no-print-directory handoff-files check-handoff THREADS=$(THREADS) $(ECO1_HANDOFF_ARGS)

# OWN CHECKS
# The release's own checks, run on the ECO builds. Flat timing and skew read the netlists and parasitics
# of the ECO's sign-off runs, under the level names that the checks expect, and extract their own where
# a run is missing.
ECO1_SIGNOFF_COPY = $(ECO1)/signoff-copy
ECO1_CHECK_ARGS = $(ECO1_TILE_ARGS) $(ECO1_TOP_ARGS) CHECKS=build/checks-eco1 FLAT_SIGNOFF=$(ECO1_SIGNOFF_COPY)

eco1-checks: eco1
	rm -rf $(ECO1_SIGNOFF_COPY)
	mkdir -p $(ECO1_SIGNOFF_COPY)
	for level in ptr_tile ptr_top; do \
		if [ -f build/signoff/$${level}_eco1/layout/final.v ]; then \
			ln -s $(abspath build/signoff)/$${level}_eco1 $(ECO1_SIGNOFF_COPY)/$$level; fi; \
	done
	$(MAKE) --no-print-directory checks THREADS=$(THREADS) $(ECO1_CHECK_ARGS)

# SIGN-OFF
# The tile's run comes first, since the top's reads its report for the tile's power and verdict.
signoff-eco1: eco1
	status=0; \
	signoff run signoff/ptr_tile_eco1.toml || status=1; \
	signoff run signoff/ptr_top_eco1.toml || status=1; \
	$(MAKE) --no-print-directory eco1-loop eco1-checks eco1-handoff THREADS=$(THREADS) || status=1; \
	exit $$status

record-eco1: eco1
	status=0; \
	signoff run signoff/ptr_tile_eco1.toml --record || status=1; \
	signoff run signoff/ptr_top_eco1.toml --record || status=1; \
	exit $$status

clean-eco1:
	rm -rf $(ECO1) build/checks-eco1
