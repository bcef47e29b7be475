# PLACED DESIGN CHECKS
# Constraint queries that match nothing, unconstrained endpoints, illegal macros and open supplies.
.PHONY: check-placed-tile

check-placed-tile: $(TILE)/3_place.def
	STAGE_DB=$(TILE)/3_place.odb STAGE_SDC=constraints/ptr_tile_func.sdc \
		$(PNR) flow/checks/placed.tcl > $(TILE)/place/check_placed.log 2>&1 || \
		(grep -E "FAIL|unmatched|Warning" $(TILE)/place/check_placed.log; false)
	grep PASS $(TILE)/place/check_placed.log
