TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/ptr_top

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ptr_top
export DESIGN_NICKNAME = ptr_top
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/ptr_top.v
export SDC_FILE = $(TOP_ROOT)/constraints/ptr_top_func.sdc
export TOP_SDC = $(SDC_FILE)
# The layout is optimised with scan_en free, so that shift paths get hold repair as well.
export SDC_SCAN_EN_FREE = 1

# MACROS
TILE_VIEWS ?= $(TOP_ROOT)/build/ptr_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/ptr_tile.lef
export TILE_GDS ?= $(TOP_ROOT)/build/ptr_tile/6_final.gds
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/ptr_tile_SS.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/ptr_tile_FF.lib
MEMORIES = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(TILE_LEF) $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(TILE_GDS)
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(MEMORY_LIBS)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(MEMORY_LIBS)

# FLOORPLAN
-include $(TOP_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(TOP_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/floorplan/macros.tcl
export PDN_TCL = $(TOP_BUILD)/floorplan/pdn.tcl
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/keep_spares.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl

# SCAN
export SCAN_SCRIPTS = $(TOP_ROOT)/flow/scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
# The top's own chains follow the tiles' 80 on the scan ports.
export SCAN_FIRST_CHAIN = 80
export SCAN_CHAIN_CLOCKS = clk clk clk ring_clk
export SCAN_MAX_LENGTH = 2000
export SCAN_FIRST_STAGE_PATTERN = *first_stage*
export SCAN_ORDER_FILE = $(TOP_BUILD)/scan/chains.json
export SCAN_PLACE_DENSITY = $(PLACE_DENSITY)
export SCAN_ORDER = branch

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/post_place_skip_io.tcl

# SPARE CELLS
# About 1% of the placed cells: 37 clusters of 13 cells and the spare clock gate with its tie. Setup,
# the splat input and the pixel output are the most likely to change, so their registers weigh more.
# The broadcast registers sit in their regions at the channel mouths and get none, and no spare goes
# into the tile array or its channels.
export SPARE_PREFIX = spare_top
export SPARE_CLUSTERS = 37
export SPARE_WEIGHTS = u_setup 2 u_splat_in 4 u_pixel_out 2 u_broadcast 0 * 1
export SPARE_CELLS = INVx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 BUFx2 1 SDFHx1 1
export SPARE_MASTER_SUFFIX = _ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1 L
export SPARE_TIE_HIGH = TIEHIx1 H
export SPARE_GATE = ICGx1
export SPARE_CLOCK = clk
export SPARE_KEEP_OUT_MASTERS = ptr_tile
export SPARE_RECORD = $(TOP_BUILD)/place/spares.tsv

# CLOCK TREE
# The skew bound holds the tree builder to the specification's 100 ps across tiles and top, with room
# for routing; unbounded, it spends skew on timing. With the inputs' own hold lead, bounds of 25 and
# 60 ps gave 42,713 and 39,020 placed cells, +21.7 and +52.6 ps of setup, and 60 ps the smaller skew
# across tiles and top (run top-hold-01).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps, as in the tile. The inputs take their own lead in the port budgets, which
# covers what an integrator and flat timing read beyond the top's own timing (run top-hold-01).
export HOLD_SLACK_MARGIN = 10
export TOP_MEMORIES = $(MEMORIES)
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
# Broadcast chains, one a bit and tile row (flow/ptr_top/broadcast_trunks.tcl). A chain buffer drives about
# 140 um of wire and a tile pin, and the head of a far row's chain about 100 um up the spine's east side.
export BROADCAST_TRUNKS_TCL = $(TOP_FLOW)/broadcast_trunks.tcl
export TRUNK_BUFFER = BUFx6f_ASAP7_75t_L
export TRUNK_HEAD_BUFFER = BUFx8_ASAP7_75t_L
export TRUNK_OFFSET = 4.0
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
