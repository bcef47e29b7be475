# CELL AND HOLD BUFFER COUNTS
# Expects from the including Makefile: TILE, TOP, PNR and CHECKS.
# The database of each level is read where it lies, never made here, so that a count of another
# release's layouts (COUNT_TILE_DB=/path/6_final.odb) starts no stage of the flow. The chain record
# is taken from beside the database.
.PHONY: count-tile count-top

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
