export PLATFORM = asap7
export DESIGN_NAME = vred
export DESIGN_NICKNAME = vred

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW)/../..)

# netlist, constraints and hardened blocks
# TOP_TILE_LEF, TOP_TILE_LIB and TOP_TILE_FAST_LIB name the tile's abstract and its
# slow and fast timing views.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT)/constraints/vred_900.func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TOP_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# libraries: LVT first, so flops of repair and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
include $(TOP_FLOW)/outline.mk
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/tile/dont_use.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/slices.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# clock tree
# Wide buffers bring the insertion delay from 513 to 442 ps at the slow corner, and
# with it the derated spread that the input ports' hold pays for. The skew limit is
# the tree's own among registers; the clock gates' earlier arrival is no skew.
export CTS_ARGS = -sink_clustering_enable -max_skew 25 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# A 20 ps margin, as in the tile, padded 14,500 endpoints (18,000 hold buffers).
# At 8 ps, with the chains in tree order, the repair still padded about 1,200 ends
# whose slack before it was 8 to 16 ps, as its wire estimates run pessimistic. The top
# keeps 3 ps, the margin of its repair on extracted wires, and the tile its own inside.
export HOLD_SLACK_MARGIN = 3

# routing: repair on extracted wires, from the layout tool's settings (TOOL_POST_ROUTE_TCL)
export POST_DETAIL_ROUTE_TCL = $(TOOL_POST_ROUTE_TCL)

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
