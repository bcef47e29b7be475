TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ptr_tile
export DESIGN_NICKNAME = ptr_tile
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/ptr_tile.v
export SDC_FILE = $(TILE_FLOW)/../../constraints/ptr_tile_func.sdc
export TILE_SDC = $(SDC_FILE)
# The layout is optimised with scan_en free, so that shift paths get hold repair as well.
export SDC_SCAN_EN_FREE = 1

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
include $(TILE_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(TILE_BUILD)/floorplan/pins.tcl
export TILE_FENCE_TCL = $(TILE_BUILD)/floorplan/fence.tcl
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/../keep_spares.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_SCRIPTS = $(TILE_FLOW)/../scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAIN_CLOCKS = clk clk clk clk ring_clk
export SCAN_MAX_LENGTH = 2000
export SCAN_FIRST_STAGE_PATTERN = *first_stage*
export SCAN_ORDER_FILE = $(TILE_BUILD)/scan/chains.json
export SCAN_PLACE_DENSITY = 0.6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/../post_place_skip_io.tcl

# SPARE CELLS
# About 1% of the placed cells: 28 clusters of 13 cells and the spare clock gate with its tie. The
# evaluators, the resolve unit and the register file are the most likely to change, so their
# registers weigh more. The feedthrough flops sit in their fence and get none.
export SPARE_PREFIX = spare_tile
export SPARE_CLUSTERS = 28
export SPARE_WEIGHTS = g_evaluator* 6 u_resolve 2 u_pixel_rf 2 u_feedthrough 0 * 1
export SPARE_CELLS = INVx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 BUFx2 1 SDFHx1 1
export SPARE_MASTER_SUFFIX = _ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1 L
export SPARE_TIE_HIGH = TIEHIx1 H
export SPARE_GATE = ICGx1
export SPARE_CLOCK = clk
export SPARE_KEEP_OUT_MASTERS =
export SPARE_RECORD = $(TILE_BUILD)/place/spares.tsv

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# Hold is repaired to 10 ps, because flat timing at the top reads the tile's inner hold a few ps worse,
# and the estimates before extraction are a little optimistic at the fast corner.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4

# REPORTS
# Each stage's slack comes from report_timing.tcl, so the flow's own metrics are left out.
export SKIP_REPORT_METRICS = 1
