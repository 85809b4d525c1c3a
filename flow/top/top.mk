TOP_RTL ?= $(filter-out rtl/vred_fpadd.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/vred.func.sdc
TOP_FLOW := flow/top
TOP := build/vred
TOP_RESULTS := $(abspath $(TOP))/orfs/results/asap7/vred/base

# the tile enters as a hardened block: its abstract and its slow timing view
TOP_TILE_LEF ?= $(TILE)/views/vred_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/vred_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TILE)/views/vred_tile_fast.lib
TOP_MACRO_LIBS = $(abspath $(TOP_TILE_LIB)) $(ASAP7_LIB)/fakeregfile_128x64.lib

TOP_FLOW_MAKE = MAKEFLAGS= make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP))/orfs \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) $(FLOW_TOOLS) \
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

TOP_FLOORPLAN_INPUTS := $(TOP_SDC) $(TOP_TILE_LEF) \
  $(addprefix $(TOP_FLOW)/,config.mk outline.mk floorplan.tcl macros.tcl pins.tcl slices.tcl pdn.tcl) \
  flow/tile/scan_swap.tcl flow/tile/dont_use.tcl

$(TOP)/floorplan.hash: FORCE | $(TOP)/synth/synth.v
	$(call hash,$(TOP)/synth/synth.v $(TOP_FLOORPLAN_INPUTS),$(FLOW_TOOLS))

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
	$(call hash,$(TOP_PLACE_INPUTS),$(FLOW_TOOLS))

$(TOP)/place.done: $(TOP)/place.hash
	rm -f $(TOP_RESULTS)/3_* $(TOP)/place.def $(TOP)/place.v
	$(TOP_FLOW_MAKE) $(TOP_RESULTS)/3_place.odb > $(TOP)/place.log 2>&1 || (tail -30 $(TOP)/place.log; exit 1)
	$(call export_layout,$(TOP_RESULTS)/3_place.odb,$(abspath $(TOP))/place.def,$(abspath $(TOP))/place.v)
	cp $< $@

# clock tree, with the constraints read again and timing repaired after it
.PHONY: cts-top
cts-top: $(TOP)/cts.done

$(TOP)/cts.hash: FORCE | $(TOP)/place.done
	$(call hash,$(TOP)/place.done $(addprefix $(TOP_FLOW)/,config.mk post_cts.tcl),$(FLOW_TOOLS))

$(TOP)/cts.done: $(TOP)/cts.hash
	rm -f $(TOP_RESULTS)/4_* $(TOP)/cts.def
	$(TOP_FLOW_MAKE) $(TOP_RESULTS)/4_cts.odb > $(TOP)/cts.log 2>&1 || (tail -30 $(TOP)/cts.log; exit 1)
	$(call export_layout,$(TOP_RESULTS)/4_cts.odb,$(abspath $(TOP))/cts.def,$(abspath $(TOP))/cts.v)
	cp $< $@

# checks of the placed top
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP)/place.done
	python3 flow/check_floorplan_top.py --def $(TOP)/place.def --config $(TOP_FLOW)/config.mk \
	  --outline $(TOP_FLOW)/outline.mk --lef $(TOP_TILE_LEF) $(ASAP7)/lef/fakeregfile_128x64.lef \
	  --lef-folder $(ASAP7)/lef --netlist $(TOP)/synth/synth.v --sites $(TOP_RESULTS)/slice_sites.tsv

.PHONY: early-top
early-top: $(TOP)/place.done
	signoff run signoff/vred.toml --early $(TOP)/place.def

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
