# OWN SIGN-OFF CHECKS
# Expects from the including Makefile: FORCE, TILE, TOP, PNR, ASAP7_LIBS, TOP_MEMORY_LIBS, TOP_TILE_LEF,
# TOP_MEMORY_LEFS, TOP_CELL_LEFS, top_files, check_sim and netlist_sim.
CHECKS = build/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_TECH_LEF = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS = $(foreach vt,L SL R,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: checks scan-shift-tile scan-shift-top gates-tile gates-top xcheck-top targets-tile targets-top flat-timing skew \
	fault-scan-shift-tile fault-scan-shift-top fault-gates fault-xcheck-top fault-targets-tile fault-targets-top fault-vt-top fault-floorplan-tile \
	fault-flat-timing fault-skew spares-tile spares-top fault-spares

checks: scan-shift-tile scan-shift-top gates-tile gates-top spares-tile spares-top xcheck-top targets-tile targets-top flat-timing skew

# SCAN SHIFT
# The routed netlist once there is one, else the placed one. The cell models come from the Liberty
# functions, because the kit's own models cover RVT only.
SCAN_TILE_NETLIST ?= $(firstword $(wildcard $(TILE)/6_final.v $(TILE)/3_place.v))
SCAN_TILE_CHAINS ?= $(TILE)/scan/chains.json
SCAN_TILE_OUT = $(CHECKS)/scan-shift-tile
# $(call scan_bench,netlist,chain record,folder)
scan_bench = python3 scripts/liberty_models.py --netlist $(1) $(foreach lib,$(ASAP7_LIBS),--lib $(lib)) -o $(3)/cells.v \
	&& python3 scripts/scan_shift_bench.py --netlist $(1) --chains $(2) --count 5 -o $(3)/scan_shift_tb.sv
# $(call scan_run,netlist,folder)
scan_run = $(call netlist_sim,scan_shift_tb,$(2)/cells.v $(1) $(2)/scan_shift_tb.sv) > $(2)/sim.log 2>&1

scan-shift-tile:
	@test -n "$(SCAN_TILE_NETLIST)" || { echo "FAIL  ptr_tile has no routed or placed netlist"; false; }
	rm -rf $(SCAN_TILE_OUT)
	mkdir -p $(SCAN_TILE_OUT)
	$(call scan_bench,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS),$(SCAN_TILE_OUT))
	$(call scan_run,$(SCAN_TILE_NETLIST),$(SCAN_TILE_OUT)) || { grep -E "ERROR|FAIL|error" $(SCAN_TILE_OUT)/sim.log | head -20; false; }
	grep -E "^chain " $(SCAN_TILE_OUT)/sim.log
	grep "SCAN PASS" $(SCAN_TILE_OUT)/sim.log

# Chain 0 with the scan inputs of its flops 100 and 700 exchanged, which cuts 600 flops out of it.
FAULT_SCAN = $(CHECKS)/fault-scan-shift-tile

fault-scan-shift-tile:
	@test -n "$(SCAN_TILE_NETLIST)" || { echo "FAIL  ptr_tile has no routed or placed netlist"; false; }
	rm -rf $(FAULT_SCAN)
	mkdir -p $(FAULT_SCAN)
	python3 scripts/swap_scan.py --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) -o $(FAULT_SCAN)/ptr_tile.v
	$(call scan_bench,$(FAULT_SCAN)/ptr_tile.v,$(SCAN_TILE_CHAINS),$(FAULT_SCAN))
	! $(call scan_run,$(FAULT_SCAN)/ptr_tile.v,$(FAULT_SCAN))
	grep -m 6 -E "ERROR|FAIL" $(FAULT_SCAN)/sim.log
	grep -q "SCAN FAIL" $(FAULT_SCAN)/sim.log

# The top's own chains 80 to 83 are shifted through its netlist. Each tile is a stub whose chains are
# registers of 1 to 5 stages, so that chains 0 to 79 show their path from the top's pins to the tile and
# back. The memories are stubs that drive x.
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/6_final.v $(TOP)/3_place.v))
SCAN_TOP_CHAINS ?= $(TOP)/scan/chains.json
SCAN_TOP_OUT = $(CHECKS)/scan-shift-top
# $(call scan_top_bench,netlist,folder)
scan_top_bench = python3 scripts/scan_shift_bench.py --netlist $(1) --chains $(SCAN_TOP_CHAINS) --top ptr_top \
	--chains-from 80 --count 4 --tile ptr_tile --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) \
	--box-lef $(TOP_MEMORY_LEFS) --stubs $(2)/stubs.v -o $(2)/scan_shift_tb.sv \
	&& python3 scripts/liberty_models.py --netlist $(1) --netlist $(2)/stubs.v $(foreach lib,$(ASAP7_LIBS),--lib $(lib)) \
	-o $(2)/cells.v
# $(call scan_top_run,netlist,folder)
scan_top_run = $(call netlist_sim,scan_shift_tb,$(2)/cells.v $(2)/stubs.v $(1) $(2)/scan_shift_tb.sv) > $(2)/sim.log 2>&1
scan_top_netlists = @test -n "$(SCAN_TOP_NETLIST)" || { echo "FAIL  ptr_top has no routed or placed netlist"; false; }; \
	test -n "$(SCAN_TILE_NETLIST)" || { echo "FAIL  ptr_tile has no routed or placed netlist"; false; }

scan-shift-top:
	$(scan_top_netlists)
	rm -rf $(SCAN_TOP_OUT)
	mkdir -p $(SCAN_TOP_OUT)
	$(call scan_top_bench,$(SCAN_TOP_NETLIST),$(SCAN_TOP_OUT))
	$(call scan_top_run,$(SCAN_TOP_NETLIST),$(SCAN_TOP_OUT)) || { grep -E "ERROR|FAIL|error" $(SCAN_TOP_OUT)/sim.log | head -20; false; }
	grep -E "^chain " $(SCAN_TOP_OUT)/sim.log
	grep -c -E "^tile chain .*, 0 mismatches" $(SCAN_TOP_OUT)/sim.log
	grep "SCAN PASS" $(SCAN_TOP_OUT)/sim.log

# Chain 81 with the scan inputs of its flops 100 and 700 exchanged, and chain 2 of tile 0 crossed with
# chain 2 of tile 5 at both pins. The crossing returns every bit to its own scan_out, so only the stubs'
# first stages can show it.
FAULT_SCAN_TOP = $(CHECKS)/fault-scan-shift-top

fault-scan-shift-top:
	$(scan_top_netlists)
	rm -rf $(FAULT_SCAN_TOP)
	mkdir -p $(FAULT_SCAN_TOP)
	python3 scripts/swap_scan.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) --chain 81 -o $(FAULT_SCAN_TOP)/swapped.v
	python3 scripts/cross_tile_scan.py --netlist $(FAULT_SCAN_TOP)/swapped.v --tile ptr_tile --bit 2 \
		--instances 'g_row[0].g_col[0].u_tile' 'g_row[1].g_col[1].u_tile' -o $(FAULT_SCAN_TOP)/ptr_top.v
	$(call scan_top_bench,$(FAULT_SCAN_TOP)/ptr_top.v,$(FAULT_SCAN_TOP))
	! $(call scan_top_run,$(FAULT_SCAN_TOP)/ptr_top.v,$(FAULT_SCAN_TOP))
	grep -m 4 -E "ERROR.* chain (2|27): " $(FAULT_SCAN_TOP)/sim.log
	grep -m 4 -E "ERROR.* chain 81" $(FAULT_SCAN_TOP)/sim.log
	grep -q "chain 81 position" $(FAULT_SCAN_TOP)/sim.log
	grep -q "chain 2: g_row\[0\].g_col\[0\].u_tile scan_in\[2\] took" $(FAULT_SCAN_TOP)/sim.log
	grep -q "chain 27: g_row\[1\].g_col\[1\].u_tile scan_in\[2\] took" $(FAULT_SCAN_TOP)/sim.log
	grep -q "SCAN FAIL" $(FAULT_SCAN_TOP)/sim.log

# CLOCK GATES IN SCAN MODE
# Every clock gate must be open in shift through scan_en, and every register behind it must be a chained
# scan flop on scan_en. The top's black boxes take their pin directions from their LEF views.
GATES_TILE_OUT = $(CHECKS)/gates-tile
GATES_TOP_OUT = $(CHECKS)/gates-top
# $(call gates,netlist,top,chain record[,black-box LEFs])
gates = python3 scripts/check_gates.py --netlist $(1) --top $(2) --chains $(3) $(foreach lib,$(ASAP7_LIBS),--lib $(lib)) \
	$(if $(4),--lef $(4))
# $(call gates_show,log): the table, the first 20 faults and the verdict
gates_show = grep -v -E "^(FAIL|GATES) " $(1); grep -m 20 "^FAIL " $(1); grep "^GATES " $(1)

gates-tile:
	@test -n "$(SCAN_TILE_NETLIST)" || { echo "FAIL  ptr_tile has no routed or placed netlist"; false; }
	rm -rf $(GATES_TILE_OUT)
	mkdir -p $(GATES_TILE_OUT)
	$(call gates,$(SCAN_TILE_NETLIST),ptr_tile,$(SCAN_TILE_CHAINS)) > $(GATES_TILE_OUT)/check.log \
		|| { $(call gates_show,$(GATES_TILE_OUT)/check.log); false; }
	cat $(GATES_TILE_OUT)/check.log

gates-top:
	@test -n "$(SCAN_TOP_NETLIST)" || { echo "FAIL  ptr_top has no routed or placed netlist"; false; }
	rm -rf $(GATES_TOP_OUT)
	mkdir -p $(GATES_TOP_OUT)
	$(call gates,$(SCAN_TOP_NETLIST),ptr_top,$(SCAN_TOP_CHAINS),$(TOP_TILE_LEF) $(TOP_MEMORY_LEFS)) > $(GATES_TOP_OUT)/check.log \
		|| { $(call gates_show,$(GATES_TOP_OUT)/check.log); false; }
	cat $(GATES_TOP_OUT)/check.log

# The tile with the scan enable of its first clock gate by instance name tied to 1'b0. Exactly one line of
# the netlist changes, and the check must fail on that gate alone.
FAULT_GATES = $(CHECKS)/fault-gates

fault-gates:
	@test -n "$(SCAN_TILE_NETLIST)" || { echo "FAIL  ptr_tile has no routed or placed netlist"; false; }
	rm -rf $(FAULT_GATES)
	mkdir -p $(FAULT_GATES)
	$(call gates,$(SCAN_TILE_NETLIST),ptr_tile,$(SCAN_TILE_CHAINS)) --tie-first-gate $(FAULT_GATES)/ptr_tile.v \
		> $(FAULT_GATES)/gate.txt || { cat $(FAULT_GATES)/gate.txt; false; }
	test "$$(diff $(SCAN_TILE_NETLIST) $(FAULT_GATES)/ptr_tile.v | grep -c '^[<>]')" = 2
	! $(call gates,$(FAULT_GATES)/ptr_tile.v,ptr_tile,$(SCAN_TILE_CHAINS)) > $(FAULT_GATES)/check.log
	$(call gates_show,$(FAULT_GATES)/check.log)
	grep -q -F "FAIL  $$(cat $(FAULT_GATES)/gate.txt) SE is driven by constant 1'b0" $(FAULT_GATES)/check.log
	grep -q "^GATES FAIL: 1 fault$$" $(FAULT_GATES)/check.log

# RESET STATE OF THE TOP
XCHECK_OUT = $(CHECKS)/xcheck-top
# $(call xcheck_run,RTL folder,folder)
xcheck_run = $(call check_sim,xcheck_top_tb,$(patsubst rtl/%,$(1)/%,$(top_files)) tb/models/ICGx1_ASAP7_75t_L.sv \
	tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv scripts/xcheck_top_tb.sv) > $(2)/sim.log 2>&1

xcheck-top:
	mkdir -p $(XCHECK_OUT)
	$(call xcheck_run,rtl,$(XCHECK_OUT)) || { grep -E "ERROR|FAIL|error" $(XCHECK_OUT)/sim.log | head -20; false; }
	tail -2 $(XCHECK_OUT)/sim.log
	grep -q "XCHECK PASS" $(XCHECK_OUT)/sim.log

# A copy of the RTL in which the count of the pixel output FIFO has no reset.
FAULT_XCHECK = $(CHECKS)/fault-xcheck-top

fault-xcheck-top:
	rm -rf $(FAULT_XCHECK)
	mkdir -p $(FAULT_XCHECK)
	cp -r rtl $(FAULT_XCHECK)/rtl
	sed -i "/fifo_count <= '0;/d" $(FAULT_XCHECK)/rtl/ptr_pixel_out.sv
	! diff -q rtl/ptr_pixel_out.sv $(FAULT_XCHECK)/rtl/ptr_pixel_out.sv > /dev/null
	! $(call xcheck_run,$(FAULT_XCHECK)/rtl,$(FAULT_XCHECK))
	grep -m 4 -E "ERROR|FAIL" $(FAULT_XCHECK)/sim.log
	tail -1 $(FAULT_XCHECK)/sim.log
	grep -q "pixel_tvalid is x" $(FAULT_XCHECK)/sim.log

# LAYOUT TARGETS
# The flow's own files are read where they lie and never named as prerequisites, so that these checks
# cannot start a stage of the flow.
TARGETS_TILE_DEF ?= $(firstword $(wildcard $(TILE)/6_final.def $(TILE)/3_place.def))
TARGETS_TILE_OUT = $(CHECKS)/targets-tile
TARGETS_TOP_DEF ?= $(firstword $(wildcard $(TOP)/6_final.def $(TOP)/4_cts.def $(TOP)/3_place.def $(TOP)/2_floorplan.def))
TARGETS_TOP_LEFS = $(CHECK_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_TILE_LEF) $(TOP_MEMORY_LEFS)
# $(call targets_tile,DEF)
targets_tile = python3 scripts/check_targets.py tile --def $(1) --floorplan-def $(TARGETS_TILE_OUT)/2_floorplan.def \
	--lef $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)
# $(call targets_top,DEF)
targets_top = python3 scripts/check_targets.py top --def $(1) --lef $(TARGETS_TOP_LEFS) \
	$(if $(TARGETS_TILE_DEF),--tile-def $(TARGETS_TILE_DEF))

$(TARGETS_TILE_OUT)/floorplan: FORCE
	@test -f $(TILE)/2_floorplan.odb || { echo "FAIL  ptr_tile has no floorplan database"; false; }
	mkdir -p $(TARGETS_TILE_OUT)
	STAGE_DB=$(TILE)/2_floorplan.odb STAGE_DEF=$(TARGETS_TILE_OUT)/2_floorplan.def $(PNR) scripts/write_stage.tcl \
		> $(TARGETS_TILE_OUT)/floorplan_def.log 2>&1 || { tail -5 $(TARGETS_TILE_OUT)/floorplan_def.log; false; }

targets-tile: $(TARGETS_TILE_OUT)/floorplan
	@test -n "$(TARGETS_TILE_DEF)" || { echo "FAIL  ptr_tile has no routed or placed DEF"; false; }
	$(call targets_tile,$(TARGETS_TILE_DEF))

targets-top:
	@test -n "$(TARGETS_TOP_DEF)" || { echo "FAIL  ptr_top has no DEF"; false; }
	$(call targets_top,$(TARGETS_TOP_DEF))

# Every cell of the tile turned SLVT, and one staging memory of the top turned with its pins to the west.
FAULT_TARGETS = $(CHECKS)/fault-targets

fault-targets-tile: $(TARGETS_TILE_OUT)/floorplan
	mkdir -p $(FAULT_TARGETS)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TARGETS_TILE_DEF) > $(FAULT_TARGETS)/ptr_tile.def
	! $(call targets_tile,$(FAULT_TARGETS)/ptr_tile.def) > $(FAULT_TARGETS)/tile.log
	cat $(FAULT_TARGETS)/tile.log
	grep -q "FAIL  SLVT share of cells" $(FAULT_TARGETS)/tile.log

fault-targets-top:
	mkdir -p $(FAULT_TARGETS)
	sed '/g_staging\\\[0\\\].u_sram.u_macro fakeram_256x128/s/ ) FN / ) N /' $(TARGETS_TOP_DEF) > $(FAULT_TARGETS)/ptr_top.def
	! $(call targets_top,$(FAULT_TARGETS)/ptr_top.def) > $(FAULT_TARGETS)/top.log
	cat $(FAULT_TARGETS)/top.log
	grep -q "FAIL  memory fakeram_256x128" $(FAULT_TARGETS)/top.log

# Every cell of the top and of the tile turned SLVT, for the Vt mix of the top and of the whole block.
fault-vt-top:
	mkdir -p $(FAULT_TARGETS)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TARGETS_TOP_DEF) > $(FAULT_TARGETS)/ptr_top_slvt.def
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TARGETS_TILE_DEF) > $(FAULT_TARGETS)/ptr_tile_slvt.def
	! python3 scripts/check_targets.py top --def $(FAULT_TARGETS)/ptr_top_slvt.def --lef $(TARGETS_TOP_LEFS) \
		--tile-def $(FAULT_TARGETS)/ptr_tile_slvt.def > $(FAULT_TARGETS)/vt.log
	grep "SLVT" $(FAULT_TARGETS)/vt.log
	grep -q "FAIL  SLVT share of top cells" $(FAULT_TARGETS)/vt.log
	grep -q "FAIL  SLVT share of all cells" $(FAULT_TARGETS)/vt.log

# The placed tile with the south pin of bus bit 5 moved 72 nm east, half the bus pin pitch, off the x of
# its north pin. The DEF is read where it lies, without the placement as a prerequisite.
FAULT_FLOORPLAN = $(CHECKS)/fault-floorplan-tile

fault-floorplan-tile:
	@test -f $(TILE)/3_place.def || { echo "FAIL  ptr_tile has no placed DEF"; false; }
	mkdir -p $(FAULT_FLOORPLAN)
	awk '/- isp_bus_out\[5\] \+ NET/ {pin = 1} pin && /FIXED/ {$$4 += 72; pin = 0} {print}' $(TILE)/3_place.def \
		> $(FAULT_FLOORPLAN)/3_place.def
	! cmp -s $(TILE)/3_place.def $(FAULT_FLOORPLAN)/3_place.def
	! python3 scripts/check_floorplan.py --def $(FAULT_FLOORPLAN)/3_place.def --floorplan $(TILE)/floorplan/floorplan.json \
		--config flow/ptr_tile/config.mk > $(FAULT_FLOORPLAN)/check.log
	cat $(FAULT_FLOORPLAN)/check.log
	grep -q "FAIL  bus offsets .*unequal: \[5\]" $(FAULT_FLOORPLAN)/check.log

# FLAT TIMING AND SKEW
# Each level's netlist and parasitics come from its sign-off run where that has written them, else from
# the flow's final netlist, with parasitics extracted here. A sign-off run empties its folder when it
# starts, so these sessions must not overlap one. FLAT_TOP_STAGE=4_cts times the top's clock tree
# database without parasitics of its own, for a trial that is never judged as passed.
FLAT_TOP_STAGE ?= 6_final
FLAT = $(CHECKS)/flat-$(FLAT_TOP_STAGE)
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SIGNOFF ?= build/signoff
flat_signoff = $(wildcard $(FLAT_SIGNOFF)/$(1)/layout/final.v)
# $(call flat_netlist,level,build folder)
flat_netlist = $(if $(call flat_signoff,$(1)),$(FLAT_SIGNOFF)/$(1)/layout/final.v,$(2)/6_final.v)
# $(call flat_spef,level,corner)
flat_spef = $(if $(call flat_signoff,$(1)),$(FLAT_SIGNOFF)/$(1)/parasitics/$(2).spef,$(FLAT)/$(1).spef)
# $(call flat_extract,level,build folder)
flat_extract = $(if $(call flat_signoff,$(1)),,STAGE_DB=$(2)/6_final.odb STAGE_SPEF=$(FLAT)/$(1).spef \
	$(PNR) scripts/extract_parasitics.tcl > $(FLAT)/extract_$(1).log 2>&1 || { tail -5 $(FLAT)/extract_$(1).log; false; })
flat_libs = $(sort $(foreach vt,LVT SLVT,$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
	$(TOP_MEMORY_LIBS)
FLAT_FINAL_TOP = $(filter 6_final,$(FLAT_TOP_STAGE))
FLAT_TILE_NETLIST = $(call flat_netlist,ptr_tile,$(TILE))
FLAT_TOP_NETLIST = $(if $(FLAT_FINAL_TOP),$(call flat_netlist,ptr_top,$(TOP)),$(FLAT)/ptr_top.v)
flat_top_spef = $(if $(FLAT_FINAL_TOP),$(call flat_spef,ptr_top,$(1)),none)

# $(call flat_session,mode,corner[,SDC])
define flat_session
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=ptr_top FLAT_TILE=ptr_tile FLAT_TILE_COUNT=16 \
		FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC=$(or $(3),constraints/ptr_top_$(1).sdc) \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPARE_GATE=spare_tile_gate FLAT_TILE_SPEF=$(call flat_spef,ptr_tile,$(2)) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
		FLAT_SKEW_CLOCK=$(if $(filter func,$(1)),clk) FLAT_REPORT=$(FLAT)/$(1)_$(2).txt \
		$(PNR) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 || { tail -5 $(FLAT)/$(1)_$(2).log; false; }

endef

# One session for each mode and corner, one after another, to keep the memory low.
$(FLAT)/sessions: FORCE
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	@test -f $(FLAT_TILE_NETLIST) || { echo "FAIL  ptr_tile has no final netlist"; false; }
	$(call flat_extract,ptr_tile,$(TILE))
	$(if $(FLAT_FINAL_TOP),@test -f $(FLAT_TOP_NETLIST) || { echo "FAIL  ptr_top has no final netlist"; false; },\
		STAGE_DB=$(TOP)/$(FLAT_TOP_STAGE).odb STAGE_NETLIST=$(FLAT_TOP_NETLIST) $(PNR) scripts/write_stage.tcl \
		> $(FLAT)/netlist_top.log 2>&1 || { tail -5 $(FLAT)/netlist_top.log; false; })
	$(if $(FLAT_FINAL_TOP),$(call flat_extract,ptr_top,$(TOP)))
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	touch $@

flat-timing: $(FLAT)/sessions
	python3 scripts/flat_summary.py timing $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))

skew: $(FLAT)/sessions
	python3 scripts/flat_summary.py skew --clock clk --limit-ps 100 $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner).txt)

# The functional sessions at SS and FF with clk cut from 1,000 to 900 ps. Setup at SS must then miss, and
# the skew of the same reports is judged against 50 ps. The shift sessions are left out, so the timing
# summary also fails for them, and only the verdict of the SS line shows the miss.
FAULT_FLAT = $(CHECKS)/fault-flat
FAULT_FLAT_SDC = $(FAULT_FLAT)/constraints/ptr_top_func.sdc

$(FAULT_FLAT)/sessions: FLAT = $(FAULT_FLAT)
$(FAULT_FLAT)/sessions: FORCE
	rm -rf $(FAULT_FLAT)
	mkdir -p $(dir $(FAULT_FLAT_SDC))
	sed 's/^set clk_period 1000$$/set clk_period 900/' constraints/ptr_top_func.sdc > $(FAULT_FLAT_SDC)
	! cmp -s constraints/ptr_top_func.sdc $(FAULT_FLAT_SDC)
	cp constraints/ptr_top_ports.sdc $(dir $(FAULT_FLAT_SDC))
	@test -f $(FLAT_TILE_NETLIST) || { echo "FAIL  ptr_tile has no final netlist"; false; }
	@test -f $(FLAT_TOP_NETLIST) || { echo "FAIL  ptr_top has no final netlist"; false; }
	$(call flat_extract,ptr_tile,$(TILE))
	$(call flat_extract,ptr_top,$(TOP))
	$(foreach corner,SS FF,$(call flat_session,func,$(corner),$(FAULT_FLAT_SDC)))
	touch $@

fault-flat-timing: $(FAULT_FLAT)/sessions
	! python3 scripts/flat_summary.py timing $(FAULT_FLAT)/func_SS.txt $(FAULT_FLAT)/func_FF.txt > $(FAULT_FLAT)/timing.log
	cat $(FAULT_FLAT)/timing.log
	grep -q -E "^func +SS +-[0-9.]+ .* missed$$" $(FAULT_FLAT)/timing.log

fault-skew: $(FAULT_FLAT)/sessions
	! python3 scripts/flat_summary.py skew --clock clk --limit-ps 50 $(FAULT_FLAT)/func_SS.txt $(FAULT_FLAT)/func_FF.txt \
		> $(FAULT_FLAT)/skew.log
	cat $(FAULT_FLAT)/skew.log
	grep -q -E "^SS +clk skew .*; missed$$" $(FAULT_FLAT)/skew.log
