TOP_RTL ?= $(filter-out rtl/vred_fpadd.sv,$(wildcard rtl/*.sv))
TOP_SDC ?= constraints/vred.func.sdc
TOP_SHIFT_SDC ?= constraints/vred.shift.sdc
TOP_FLOW ?= flow/top
TOP ?= build/vred
TOP_CONFIG ?= signoff/vred.toml
TOP_RESULTS := $(abspath $(TOP))/orfs/results/asap7/vred/base

# the tile enters as a hardened block: its abstract and its slow timing view
TOP_TILE_LEF ?= $(TILE)/views/vred_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/vred_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TILE)/views/vred_tile_fast.lib
TOP_TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
TOP_MACRO_LIBS = $(abspath $(TOP_TILE_LIB)) $(ASAP7_LIB)/fakeregfile_128x64.lib

# The top frees the delay cells (HB*xp67) for hold repair, which else pads each
# input port's register with a string of buffers in the crowded rows at the west edge.
TOP_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* \
  *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
  AOI31xp67_ASAP7* OAI31xp67_ASAP7*

TOP_FLOW_MAKE = MAKEFLAGS= make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP))/orfs \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) $(FLOW_TOOLS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOOL_LAYOUT_TCL=$(abspath tools/layout.tcl) \
  TOOL_POST_ROUTE_TCL=$(abspath tools/post_route.tcl) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# synthesis, with the tiles as black boxes
.PHONY: synth-top
synth-top: $(TOP)/synth/synth.v

$(TOP)/synth.hash: FORCE
	$(call hash,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl tools/tools.mk,$(TOP_RTL) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(TOP)/synth/synth.v: $(TOP)/synth.hash
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call synthesize,vred,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,,vred_tile,$(TOP_MACRO_LIBS))

# floorplan: outline, tiles, SRAMs, pins, scan swap, taps and grid
.PHONY: floorplan-top
floorplan-top: $(TOP)/floorplan.done

TOP_FLOORPLAN_INPUTS := $(TOP_SDC) $(TOP_TILE_LEF) tools/layout.tcl $(TOP_FLOW)/post_floorplan.tcl \
  $(wildcard $(TOP_FLOW)/pins_*.tsv) \
  $(addprefix $(TOP_FLOW)/,config.mk outline.mk floorplan.tcl macros.tcl pins.tcl slices.tcl pdn.tcl) \
  flow/tile/scan_swap.tcl flow/tile/dont_use.tcl

$(TOP)/floorplan.hash: FORCE | $(TOP)/synth/synth.v
	$(call hash,$(TOP)/synth/synth.v $(TOP_FLOORPLAN_INPUTS),$(FLOW_TOOLS) $(TOP_DONT_USE))

$(TOP)/floorplan.done: $(TOP)/floorplan.hash
	rm -rf $(TOP)/orfs $(TOP)/place.done
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) $(TOP_RESULTS)/2_floorplan.odb > $(TOP)/floorplan.log 2>&1 || (tail -30 $(TOP)/floorplan.log; exit 1)
	$(call export_layout,$(TOP_RESULTS)/2_floorplan.odb,$(abspath $(TOP))/floorplan.def,$(abspath $(TOP))/floorplan.v)
	cp $< $@

# global placement, scan stitching, repair and detailed placement
.PHONY: place-top
place-top: $(TOP)/place.done

TOP_PLACE_INPUTS := $(TOP)/floorplan.done $(addprefix $(TOP_FLOW)/,config.mk scan_stitch.tcl)

$(TOP)/place.hash: FORCE | $(TOP)/floorplan.done
	$(call hash,$(TOP_PLACE_INPUTS),$(FLOW_TOOLS) $(TOP_DONT_USE))

$(TOP)/place.done: $(TOP)/place.hash
	rm -f $(TOP_RESULTS)/3_* $(TOP)/place.def $(TOP)/place.v
	$(TOP_FLOW_MAKE) $(TOP_RESULTS)/3_place.odb > $(TOP)/place.log 2>&1 || (tail -30 $(TOP)/place.log; exit 1)
	$(call export_layout,$(TOP_RESULTS)/3_place.odb,$(abspath $(TOP))/place.def,$(abspath $(TOP))/place.v)
	cp $< $@

# clock tree, with the constraints read again and timing repaired after it
.PHONY: cts-top
cts-top: $(TOP)/cts.done

$(TOP)/cts.hash: FORCE | $(TOP)/place.done
	$(call hash,$(TOP)/place.done $(addprefix $(TOP_FLOW)/,config.mk post_cts.tcl scan_reorder.tcl sram_clocks.tcl case_tree.tcl),$(FLOW_TOOLS) $(TOP_DONT_USE))

$(TOP)/cts.done: $(TOP)/cts.hash
	rm -f $(TOP_RESULTS)/4_* $(TOP)/cts.def
	$(TOP_FLOW_MAKE) $(TOP_RESULTS)/4_cts.odb > $(TOP)/cts.log 2>&1 || (tail -30 $(TOP)/cts.log; exit 1)
	$(call export_layout,$(TOP_RESULTS)/4_cts.odb,$(abspath $(TOP))/cts.def,$(abspath $(TOP))/cts.v)
	cp $< $@

# routing, fill and the GDS, merged with the tile's
.PHONY: final-top
final-top: $(TOP)/final.done

# With TOP_PORT_CLOCK_BOUND (ps) set, the routed top gets one more step: port registers
# that the tree reaches later than the mean of all of them plus the bound less the margin
# are moved to a nearby leaf (flow/top/port_clock.tcl, by the ECO stage's script), and the
# flow's extraction, reports and GDS are run again on the result.
TOP_PORT_CLOCK_BOUND ?=
TOP_PORT_CLOCK_MARGIN ?= 12
TOP_PORT_CLOCK_REACH ?= 20
TOP_PORT_CLOCK_HOLD ?= 8
TOP_REPORTS := $(abspath $(TOP))/orfs/reports/asap7/vred/base
TOP_PORT_CLOCK_INPUTS := $(if $(TOP_PORT_CLOCK_BOUND),flow/top/port_clock.tcl eco/eco.tcl)

define port_clock
mv $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_tree.odb
mv $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_tree.spef
$(call layout_script,eco/eco.tcl,$(TOP)/port_clock.log,ECO_THREADS=$(THREADS) \
  ECO_SLOW_LIBS='$(SLOW_LIBS) $(abspath $(TOP_TILE_LIB)) $(ASAP7_LIB)/fakeregfile_128x64.lib' \
  ECO_FAST_LIBS='$(FAST_LIBS) $(abspath $(TOP_TILE_FAST_LIB)) $(ASAP7_LIB)/fakeregfile_128x64.lib' \
  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=3 ECO_START=$(TOP_RESULTS)/6_final_tree.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc \
  ECO_LAYER_RC=$(ASAP7)/setRC.tcl ECO_EDITS=$(abspath flow/top/port_clock.tcl) ECO_REPORTS=$(TOP_REPORTS) \
  ECO_OUT=$(TOP_RESULTS)/6_1_fill.odb PORT_CLOCK_SPEF=$(TOP_RESULTS)/6_final_tree.spef \
  PORT_CLOCK_BOUND=$(TOP_PORT_CLOCK_BOUND) PORT_CLOCK_MARGIN=$(TOP_PORT_CLOCK_MARGIN) \
  PORT_CLOCK_REACH=$(TOP_PORT_CLOCK_REACH) PORT_CLOCK_HOLD=$(TOP_PORT_CLOCK_HOLD) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7)
grep "^port clock:" $(TOP)/port_clock.log
cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final_tree.sdc
rm -f $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
$(TOP_FLOW_MAKE) do-6_report do-gds > $(TOP)/port_clock_final.log 2>&1 || (tail -30 $(TOP)/port_clock_final.log; exit 1)
cp $(TOP_RESULTS)/6_final_tree.sdc $(TOP_RESULTS)/6_final.sdc
endef

$(TOP)/final.hash: FORCE | $(TOP)/cts.done
	$(call hash,$(TOP)/cts.done $(TOP_TILE_GDS) tools/post_route.tcl $(addprefix $(TOP_FLOW)/,config.mk layer_rc.tcl) $(TOP_PORT_CLOCK_INPUTS),$(FLOW_TOOLS) $(TOP_DONT_USE)$(if $(TOP_PORT_CLOCK_BOUND), $(TOP_PORT_CLOCK_BOUND) $(TOP_PORT_CLOCK_MARGIN) $(TOP_PORT_CLOCK_REACH) $(TOP_PORT_CLOCK_HOLD)))

$(TOP)/final.done: $(TOP)/final.hash
	rm -f $(TOP_RESULTS)/[56]_* $(TOP)/final.def $(TOP)/final.v
	$(TOP_FLOW_MAKE) -o $(TOP_RESULTS)/4_cts.odb finish > $(TOP)/final.log 2>&1 || (tail -30 $(TOP)/final.log; exit 1)
	$(if $(TOP_PORT_CLOCK_BOUND),$(port_clock))
	$(call export_layout,$(TOP_RESULTS)/6_final.odb,$(abspath $(TOP))/final.def,$(abspath $(TOP))/final.v)
	cp $< $@

# checks of the placed top
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP)/place.done
	python3 flow/check_floorplan_top.py --def $(TOP)/place.def --config $(TOP_FLOW)/config.mk \
	  --outline $(TOP_FLOW)/outline.mk --lef $(TOP_TILE_LEF) $(ASAP7)/lef/fakeregfile_128x64.lef \
	  --lef-folder $(ASAP7)/lef --netlist $(TOP)/synth/synth.v --sites $(TOP_RESULTS)/slice_sites.tsv

.PHONY: slices-top
slices-top: SLICE_OUT ?= build/slices/vred
slices-top:
	$(call place_slices,$(TOP_FLOW)/slices.tcl)

.PHONY: early-top
early-top: $(TOP)/place.done
	signoff run $(TOP_CONFIG) --early $(TOP)/place.def --out build/signoff/$(notdir $(basename $(TOP_CONFIG))).early

# hold buffers of the routed top, grouped by the paths they pad, at one corner
HOLD_CORNER ?= fast
HOLD_CORNER_LIBS = $(if $(filter slow,$(HOLD_CORNER)),$(SLOW_LIBS),$(FAST_LIBS)) \
  $(abspath $(TILE)/views/vred_tile_$(HOLD_CORNER).lib) $(ASAP7_LIB)/fakeregfile_128x64.lib

.PHONY: hold-groups-top
hold-groups-top:
	mkdir -p $(TOP)/hold
	$(call layout_script,flow/top/hold_groups.tcl,$(TOP)/hold/$(HOLD_CORNER).log,HOLD_LIBS='$(HOLD_CORNER_LIBS)' \
	  HOLD_DB=$(TOP_RESULTS)/6_final.odb HOLD_SPEF=$(TOP_RESULTS)/6_final.spef HOLD_SDC=$(TOP_SDC) \
	  HOLD_OUT=$(abspath $(TOP))/hold/$(HOLD_CORNER).tsv)
	python3 flow/top/hold_groups.py $(TOP)/hold/$(HOLD_CORNER).tsv

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
