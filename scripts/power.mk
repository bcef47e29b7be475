# POWER MEASUREMENTS
# Expects from the including Makefile: TILE and THREADS.
.PHONY: gate-activity clock-branches power-by-unit fault-gate-activity fault-power-by-unit

# GATE ACTIVITY
# The top testbench runs the workload with counters bound into every clock gate and into the register
# banks. The run starts in the source folder, because the testbench finds its vectors from there.
# MAKEFLAGS is cleared for the simulator's own make, which would otherwise take over this make's
# variables and --eval includes.
GATE_ACTIVITY_SOURCE ?= .
GATE_ACTIVITY_OUT ?= build/checks/gate-activity
GATE_ACTIVITY := $(abspath $(GATE_ACTIVITY_OUT))

gate-activity:
	rm -rf $(GATE_ACTIVITY)
	mkdir -p $(GATE_ACTIVITY)
	cd $(GATE_ACTIVITY_SOURCE) && MAKEFLAGS= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
		--Mdir $(GATE_ACTIVITY)/obj --top-module ptr_top_tb -f tb/bench.f $(abspath tb/ptr_gate_activity.sv) \
		-o ptr_top_tb > $(GATE_ACTIVITY)/build.log 2>&1 || { tail -20 $(GATE_ACTIVITY)/build.log; false; }
	cd $(GATE_ACTIVITY_SOURCE) && $(GATE_ACTIVITY)/obj/ptr_top_tb +test=workload +period_ns=1 > $(GATE_ACTIVITY)/sim.log 2>&1 \
		|| { grep -E "ERROR|FAIL" $(GATE_ACTIVITY)/sim.log | head -20; false; }
	python3 scripts/gate_activity.py summary $(GATE_ACTIVITY)/sim.log -o $(GATE_ACTIVITY)/summary.txt

# A log from which the reference clock's line is taken out, as from a run that never left reset.
FAULT_GATE_ACTIVITY = build/checks/fault-gate-activity

fault-gate-activity:
	@test -f $(GATE_ACTIVITY)/sim.log || { echo "FAIL  no gate activity log; run make gate-activity first"; false; }
	rm -rf $(FAULT_GATE_ACTIVITY)
	mkdir -p $(FAULT_GATE_ACTIVITY)
	grep -v "^CORE " $(GATE_ACTIVITY)/sim.log > $(FAULT_GATE_ACTIVITY)/sim.log
	! python3 scripts/gate_activity.py summary $(FAULT_GATE_ACTIVITY)/sim.log -o $(FAULT_GATE_ACTIVITY)/summary.txt \
		> $(FAULT_GATE_ACTIVITY)/summary.log
	cat $(FAULT_GATE_ACTIVITY)/summary.log
	grep -q "^FAIL" $(FAULT_GATE_ACTIVITY)/summary.log

# CLOCK BRANCHES
# Flops behind each clock port and each clock gate of a routed netlist, with their power and that of the
# tree when the sign-off run of the same netlist is given.
CLOCK_BRANCH_NETLIST ?= $(TILE)/6_final.v
CLOCK_BRANCH_POWER ?=
CLOCK_BRANCH_OUT ?= build/checks/clock-branches

clock-branches:
	@test -f $(CLOCK_BRANCH_NETLIST) || { echo "FAIL  no netlist $(CLOCK_BRANCH_NETLIST)"; false; }
	mkdir -p $(CLOCK_BRANCH_OUT)
	python3 scripts/gate_activity.py registers $(CLOCK_BRANCH_NETLIST) --clock clk --clock ring_clk \
		$(if $(CLOCK_BRANCH_POWER),--power $(CLOCK_BRANCH_POWER)/power/instances.tsv) \
		-o $(CLOCK_BRANCH_OUT)/$(basename $(notdir $(CLOCK_BRANCH_NETLIST))).txt

# POWER BY UNIT
# Groups and units of one sign-off run's power.
POWER_RUN ?= build/signoff/ptr_tile
POWER_OUT ?= build/checks/power-by-unit

power-by-unit:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_by_unit.py $(POWER_RUN) > $(POWER_OUT)/$(notdir $(POWER_RUN)).txt \
		|| { cat $(POWER_OUT)/$(notdir $(POWER_RUN)).txt; false; }
	cat $(POWER_OUT)/$(notdir $(POWER_RUN)).txt

# A copy of the run whose instance table has lost the power of one cell.
FAULT_POWER = build/checks/fault-power-by-unit

fault-power-by-unit:
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "FAIL  no power table in $(POWER_RUN)"; false; }
	rm -rf $(FAULT_POWER)
	mkdir -p $(FAULT_POWER)/run/power
	cp $(POWER_RUN)/report.json $(FAULT_POWER)/run/
	cp $(POWER_RUN)/power/clocks.log $(FAULT_POWER)/run/power/
	awk -F '\t' 'BEGIN { OFS = FS } NR == 1000 { NF = 5 } { print }' $(POWER_RUN)/power/instances.tsv \
		> $(FAULT_POWER)/run/power/instances.tsv
	! python3 scripts/power_by_unit.py $(FAULT_POWER)/run > $(FAULT_POWER)/summary.log
	cat $(FAULT_POWER)/summary.log
	grep -q "^FAIL" $(FAULT_POWER)/summary.log
