export PLATFORM = asap7
export DESIGN_NAME = vred_tile
export DESIGN_NICKNAME = vred_tile

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

# netlist and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT)/constraints/vred_tile_900.func.sdc

# libraries as in synthesis; the first threshold gives the tap, tie and fill cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
include $(TILE_FLOW)/outline.mk
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/dont_use.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export POST_TAPCELL_TCL = $(TILE_FLOW)/slices.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/checks.tcl
export TNS_END_PERCENT = 100

# clock tree; the hold margin covers what flat timing at the top loses inside the tile
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
