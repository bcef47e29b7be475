# HAND-OFF
# Expects from the including Makefile: PNR, TILE, TOP, TOP_HANDOFF, TOP_PLATFORM, TOP_CELL_LEFS, TOP_TILE_VIEWS,
# TOP_TILE_GDS, TOP_MEMORY_LEFS and TOP_MEMORY_LIBS.
HANDOFF ?= build/handoff
HANDOFF_CHECK ?= build/checks/check-handoff
HANDOFF_TECH_LEF = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
handoff_cell_libs = $(sort $(foreach vt,LVT SLVT,$(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
HANDOFF_FOLDERS = ptr_top/gds ptr_top/lef ptr_top/lib ptr_top/netlist ptr_top/spef ptr_top/sdc ptr_top/scan \
	ptr_tile/gds ptr_tile/lef ptr_tile/lib ptr_tile/scan scripts/ptr_tile scripts/ptr_top logs
HANDOFF_TILE_FLOORPLAN = fence.tcl floorplan.json floorplan.mk pins.tcl
HANDOFF_TOP_FLOORPLAN = floorplan.json floorplan.mk macros.tcl pdn.tcl pins.tcl power_sources.toml

.PHONY: handoff handoff-files check-handoff fault-check-handoff

# COLLECTION
# The views come from the flow's own targets, as for sign-off. The files are read where they lie, and
# handoff-files gathers them alone for a build whose views are already made. The views must come from
# the top's final database, since the parasitics and the SDC of each mode are written from it here.
# The kit has one set of extraction rules, so both corners' parasitics are the same. The scripts and
# run records are taken as committed, the floorplans and scan chains as generated for this build.
define handoff_collect
	@test -f $(TOP_HANDOFF)/ptr_top.lef || { echo "FAIL  ptr_top has no views in $(TOP_HANDOFF)"; false; }
	@test -f $(TOP)/6_final.odb || { echo "FAIL  ptr_top has no final database in $(TOP)"; false; }
	@cmp -s $(TOP)/6_final.v $(TOP_HANDOFF)/6_final.v \
		|| { echo "FAIL  the views in $(TOP_HANDOFF) were not written from $(TOP)/6_final.odb"; false; }
	@test -f $(TOP_TILE_VIEWS)/ptr_tile.lef -a -f $(TOP_TILE_GDS) || { echo "FAIL  ptr_tile has no views or GDS"; false; }
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_FOLDERS))
	cp $(TOP_HANDOFF)/6_final.gds $(HANDOFF)/ptr_top/gds/ptr_top.gds
	cp $(TOP_HANDOFF)/ptr_top.lef $(HANDOFF)/ptr_top/lef/
	cp $(TOP_HANDOFF)/ptr_top_SS.lib $(TOP_HANDOFF)/ptr_top_FF.lib $(HANDOFF)/ptr_top/lib/
	cp $(TOP_HANDOFF)/6_final.v $(HANDOFF)/ptr_top/netlist/ptr_top.v
	cp $(TOP_TILE_GDS) $(HANDOFF)/ptr_tile/gds/ptr_tile.gds
	cp $(TOP_TILE_VIEWS)/ptr_tile.lef $(HANDOFF)/ptr_tile/lef/
	cp $(addprefix $(TOP_TILE_VIEWS)/ptr_tile_,SS.lib TT.lib FF.lib) $(HANDOFF)/ptr_tile/lib/
	cp $(TOP)/scan/chains.json $(HANDOFF)/ptr_top/scan/ptr_top_chains.json
	cp $(TILE)/scan/chains.json $(HANDOFF)/ptr_tile/scan/ptr_tile_chains.json
	for corner in SS FF; do \
		STAGE_DB=$(TOP)/6_final.odb STAGE_SPEF=$(HANDOFF)/ptr_top/spef/ptr_top_$$corner.spef $(PNR) \
			scripts/extract_parasitics.tcl > $(HANDOFF)/logs/extract_$$corner.log 2>&1 \
			|| { tail -5 $(HANDOFF)/logs/extract_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		HANDOFF_LIBS="$(call handoff_cell_libs,SS) $(TOP_TILE_VIEWS)/ptr_tile_SS.lib $(TOP_MEMORY_LIBS)" \
			HANDOFF_NETLIST=$(HANDOFF)/ptr_top/netlist/ptr_top.v HANDOFF_SPEF=$(HANDOFF)/ptr_top/spef/ptr_top_SS.spef \
			HANDOFF_MODE_SDC=constraints/ptr_top_$$mode.sdc HANDOFF_SDC=$(HANDOFF)/ptr_top/sdc/ptr_top_$$mode.sdc \
			$(PNR) scripts/write_handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$$mode.log 2>&1 \
			|| { tail -5 $(HANDOFF)/logs/sdc_$$mode.log; exit 1; }; \
	done
	git show HEAD:flow/floorplan_tile.py > $(HANDOFF)/scripts/floorplan_tile.py
	git show HEAD:flow/floorplan_top.py > $(HANDOFF)/scripts/floorplan_top.py
	cp $(addprefix $(TILE)/floorplan/,$(HANDOFF_TILE_FLOORPLAN)) $(HANDOFF)/scripts/ptr_tile/
	cp $(addprefix $(TOP)/floorplan/,$(HANDOFF_TOP_FLOORPLAN)) $(HANDOFF)/scripts/ptr_top/
	git archive HEAD runs | tar -x -C $(HANDOFF)
	{ echo "commit $$(git rev-parse HEAD)"; \
		echo "files changed against the commit: $$(git --no-optional-locks status --porcelain --untracked-files=no | wc -l)"; \
		echo "top build: $(abspath $(TOP))"; \
		echo "top views: $(abspath $(TOP_HANDOFF))"; \
		echo "tile views: $(abspath $(TOP_TILE_VIEWS))"; \
		echo "tile GDS: $(abspath $(TOP_TILE_GDS))"; } > $(HANDOFF)/SOURCE
	cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | while read -r name; do \
		echo "$$(sha256sum < "$$name" | cut -c1-64)  $$(stat -c %s "$$name")  $$name"; done > MANIFEST
	@echo "hand-off in $(HANDOFF): $$(wc -l < $(HANDOFF)/MANIFEST) files, $$(du -sh $(HANDOFF) | cut -f1)"
endef

handoff: final-tile views-tile final-top views-top
	$(handoff_collect)

handoff-files:
	$(handoff_collect)

# INTEGRATOR'S CHECK
# The hand-off is read as an integrator reads it: the manifest, the pins of every view against the
# interface specification, the GDS, and the ports' timing in a wrapper, one corner a session.
HANDOFF_SPEC = doc/interface.rst
HANDOFF_LIMITS = signoff/ptr_top.limits.toml
HANDOFF_MEMORIES = $(basename $(notdir $(TOP_MEMORY_LEFS)))
HANDOFF_TOP_VIEWS = $(HANDOFF)/ptr_top
HANDOFF_TILE_VIEWS = $(HANDOFF)/ptr_tile

# $(call handoff_pins,top LEF,top libraries)
handoff_pins = python3 scripts/check_handoff.py pins --top ptr_top --lef $(1) $(foreach lib,$(2),--lib $(lib)) \
	--netlist $(HANDOFF_TOP_VIEWS)/netlist/ptr_top.v --spec $(HANDOFF_SPEC) --section "Ports of ptr_top" \
	--matching isp_bus_in:isp_bus_out
handoff_tile_pins = python3 scripts/check_handoff.py pins --top ptr_tile --lef $(HANDOFF_TILE_VIEWS)/lef/ptr_tile.lef \
	$(foreach corner,SS TT FF,--lib $(HANDOFF_TILE_VIEWS)/lib/ptr_tile_$(corner).lib) --spec $(HANDOFF_SPEC) \
	--section "Tile ports" --matching isp_bus_in:isp_bus_out
handoff_gds = python3 scripts/check_handoff.py gds --top ptr_top --gds $(HANDOFF_TOP_VIEWS)/gds/ptr_top.gds \
	--lef $(HANDOFF_TOP_VIEWS)/lef/ptr_top.lef --macro ptr_tile $(foreach memory,$(HANDOFF_MEMORIES),--black-box $(memory))
# $(call handoff_wrapper,folder)
handoff_wrapper = python3 scripts/check_handoff.py wrapper --top ptr_top --spec $(HANDOFF_SPEC) --section "Ports of ptr_top" \
	--limits $(HANDOFF_LIMITS) --config signoff/ptr_top.toml --out $(1)/wrapper.v --sdc $(1)/wrapper.sdc
# $(call handoff_ports,corner,top LEF,top library,folder)
handoff_ports = env HANDOFF_LEFS="$(HANDOFF_TECH_LEF) $(TOP_CELL_LEFS) $(2)" HANDOFF_LIBS="$(call handoff_cell_libs,$(1)) $(3)" \
	HANDOFF_WRAPPER=$(4)/wrapper.v HANDOFF_WRAPPER_TOP=ptr_top_wrapper HANDOFF_WRAPPER_SDC=$(4)/wrapper.sdc \
	HANDOFF_FIGURES=$(4)/ports_$(1).txt HANDOFF_REPORT=$(4)/timing_$(1).rpt \
	$(PNR) scripts/check_handoff.tcl > $(4)/session_$(1).log 2>&1 \
	|| { echo "FAIL  $(1)  the timing session stopped:"; tail -5 $(4)/session_$(1).log; false; } \
	&& python3 scripts/check_handoff.py ports --top ptr_top --corner $(1) --lib $(3) --limits $(HANDOFF_LIMITS) \
	--figures $(4)/ports_$(1).txt --spec $(HANDOFF_SPEC) --section "Ports of ptr_top"
handoff_views_ports = $(call handoff_ports,$(1),$(HANDOFF_TOP_VIEWS)/lef/ptr_top.lef,$(HANDOFF_TOP_VIEWS)/lib/ptr_top_$(1).lib,$(HANDOFF_CHECK))

check-handoff:
	@test -f $(HANDOFF)/MANIFEST || { echo "FAIL  no hand-off in $(HANDOFF)"; false; }
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	python3 scripts/check_handoff.py manifest --folder $(HANDOFF) || status=1; \
	$(call handoff_pins,$(HANDOFF_TOP_VIEWS)/lef/ptr_top.lef,$(foreach corner,SS FF,$(HANDOFF_TOP_VIEWS)/lib/ptr_top_$(corner).lib)) \
		|| status=1; \
	$(handoff_tile_pins) || status=1; \
	$(handoff_gds) || status=1; \
	$(call handoff_wrapper,$(HANDOFF_CHECK)) || status=1; \
	$(foreach corner,SS FF,{ $(call handoff_views_ports,$(corner)); } || status=1;) \
	if [ $$status = 0 ]; then echo "PASS  hand-off in $(HANDOFF)"; else echo "FAIL  hand-off in $(HANDOFF)"; fi; \
	exit $$status

# A LEF with the pin isp_bus_in[7] renamed, and an SS view whose pixel_tready setup arc is 600 ps later.
FAULT_HANDOFF = $(HANDOFF_CHECK)-fault

fault-check-handoff:
	@test -f $(HANDOFF)/MANIFEST || { echo "FAIL  no hand-off in $(HANDOFF)"; false; }
	rm -rf $(FAULT_HANDOFF)
	mkdir -p $(FAULT_HANDOFF)
	sed 's/^\(  PIN\|  END\) isp_bus_in\[7\]$$/\1 isp_bus_in[700]/' $(HANDOFF_TOP_VIEWS)/lef/ptr_top.lef > $(FAULT_HANDOFF)/ptr_top.lef
	! cmp -s $(HANDOFF_TOP_VIEWS)/lef/ptr_top.lef $(FAULT_HANDOFF)/ptr_top.lef
	awk '/pin\("pixel_tready"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
		arc && /^ *(values\(|")/ { line = $$0; out = ""; \
			while (match(line, /-?[0-9]+\.?[0-9]*/)) { \
				out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 600); \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = out line } \
		arc && /^      }$$/ { arc = 0; pin = 0 } { print }' $(HANDOFF_TOP_VIEWS)/lib/ptr_top_SS.lib > $(FAULT_HANDOFF)/ptr_top_SS.lib
	! cmp -s $(HANDOFF_TOP_VIEWS)/lib/ptr_top_SS.lib $(FAULT_HANDOFF)/ptr_top_SS.lib
	! $(call handoff_pins,$(FAULT_HANDOFF)/ptr_top.lef,$(HANDOFF_TOP_VIEWS)/lib/ptr_top_SS.lib) > $(FAULT_HANDOFF)/pins.log
	grep FAIL $(FAULT_HANDOFF)/pins.log
	grep -q "isp_bus_in\[700\] (input) is in the LEF but not in the interface specification" $(FAULT_HANDOFF)/pins.log
	$(call handoff_wrapper,$(FAULT_HANDOFF))
	! { $(call handoff_ports,SS,$(HANDOFF_TOP_VIEWS)/lef/ptr_top.lef,$(FAULT_HANDOFF)/ptr_top_SS.lib,$(FAULT_HANDOFF)); } \
		> $(FAULT_HANDOFF)/ports.log
	grep FAIL $(FAULT_HANDOFF)/ports.log
	grep -q "^FAIL  SS  pixel_\* *input  setup" $(FAULT_HANDOFF)/ports.log
