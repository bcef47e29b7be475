# CELL AND HOLD BUFFER COUNTS
# Expects from the including Makefile: TILE, TOP, PNR and CHECKS.
# The database of each level is read where it lies, never made here, so that a count of another
# release's layouts (COUNT_TILE_DB=/path/6_final.odb) starts no stage of the flow. The chain record
# is taken from beside the database.
.PHONY: count-tile count-top fault-count

COUNT_STAGE ?= 6_final
COUNT_TILE_DB ?= $(TILE)/$(COUNT_STAGE).odb
COUNT_TOP_DB ?= $(TOP)/$(COUNT_STAGE).odb
COUNT_TILE_CHAINS ?= $(dir $(COUNT_TILE_DB))scan/chains.json
COUNT_TOP_CHAINS ?= $(dir $(COUNT_TOP_DB))scan/chains.json
count_folder = $(CHECKS)/count-$(1)-$(basename $(notdir $(2)))

# $(call count,level,database,chain record,folder)
count = test -f $(2) || { echo "FAIL  $(1) has no database $(2)"; exit 1; }; \
	rm -rf $(4) && mkdir -p $(4) && \
	{ COUNT_DB=$(2) COUNT_RECORD=$(4)/record.txt $(PNR) scripts/count_cells.tcl > $(4)/count.log 2>&1 \
		|| { tail -5 $(4)/count.log; echo "FAIL  $(1) count did not finish"; exit 1; }; } && \
	python3 scripts/count_summary.py --record $(4)/record.txt --chains $(3) --level $(1) \
		--stage $(basename $(notdir $(2))) --database $(2) -o $(4)/counts.txt

count-tile:
	@$(call count,ptr_tile,$(COUNT_TILE_DB),$(COUNT_TILE_CHAINS),$(call count_folder,ptr_tile,$(COUNT_TILE_DB)))

count-top:
	@$(call count,ptr_top,$(COUNT_TOP_DB),$(COUNT_TOP_CHAINS),$(call count_folder,ptr_top,$(COUNT_TOP_DB)))

# Two bad inputs, each of which must fail the count with its own message: a copy of the tile's
# database with its first hold buffer renamed outside every kind, and a stage that is missing.
FAULT_COUNT = $(CHECKS)/fault-count

fault-count:
	@test -f $(COUNT_TILE_DB) || { echo "FAIL  ptr_tile has no database $(COUNT_TILE_DB)"; false; }
	rm -rf $(FAULT_COUNT)
	mkdir -p $(FAULT_COUNT)
	STAGE_DB=$(COUNT_TILE_DB) STAGE_COPY=$(FAULT_COUNT)/$(COUNT_STAGE).odb RENAME_PATTERN='hold*' RENAME_PREFIX=renamed_ \
		RENAME_RECORD=$(FAULT_COUNT)/renamed.txt $(PNR) scripts/rename_instance.tcl > $(FAULT_COUNT)/rename.log 2>&1 \
		|| { tail -5 $(FAULT_COUNT)/rename.log; false; }
	! ( $(call count,ptr_tile,$(FAULT_COUNT)/$(COUNT_STAGE).odb,$(COUNT_TILE_CHAINS),$(FAULT_COUNT)/renamed) ) \
		> $(FAULT_COUNT)/renamed.log
	grep -E "^(FAIL|COUNT) " $(FAULT_COUNT)/renamed.log
	grep -q -F "FAIL  unknown instance $$(cat $(FAULT_COUNT)/renamed.txt) (BUF" $(FAULT_COUNT)/renamed.log
	grep -q "^COUNT FAIL: 1 fault$$" $(FAULT_COUNT)/renamed.log
	! ( $(call count,ptr_tile,$(FAULT_COUNT)/4_cts_missing.odb,$(COUNT_TILE_CHAINS),$(FAULT_COUNT)/missing) ) \
		> $(FAULT_COUNT)/missing.log
	cat $(FAULT_COUNT)/missing.log
	grep -q "^FAIL  ptr_tile has no database .*/4_cts_missing.odb$$" $(FAULT_COUNT)/missing.log
