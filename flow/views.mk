VIEWS ?= build/views
TILE_VIEWS := $(VIEWS)/vred_tile
TOP_VIEWS := $(VIEWS)/vred
VIEW_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
VIEW_SRAM_LIB := $(ASAP7_LIB)/fakeregfile_128x64.lib
TOP_TILE_TYP_LIB ?= $(TILE)/views/vred_tile_typ.lib

VIEW_KINDS = .gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _typ.spef _fast.spef .func.sdc .shift.sdc
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/vred_tile,$(VIEW_KINDS))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/vred,$(VIEW_KINDS))

# libraries of each corner, with the tile's own view of the corner at the top and the SRAM's
# typical-only view at all three
TOP_SLOW_VIEW_LIBS = $(SLOW_LIBS) $(abspath $(TOP_TILE_LIB)) $(VIEW_SRAM_LIB)
TOP_TYP_VIEW_LIBS = $(TYPICAL_LIBS) $(abspath $(TOP_TILE_TYP_LIB)) $(VIEW_SRAM_LIB)
TOP_FAST_VIEW_LIBS = $(FAST_LIBS) $(abspath $(TOP_TILE_FAST_LIB)) $(VIEW_SRAM_LIB)

.PHONY: views
views: $(TILE_VIEWS)/manifest.txt $(TOP_VIEWS)/manifest.txt

# The views read the routed levels only through final.done. A view is moved into place
# only once it is complete and checked, so a failed step leaves neither an old nor a
# partial view behind. Logs and checks stay in work/.

# tile: layout, netlist and parasitics
$(TILE_VIEWS)/layout.hash: FORCE | $(TILE)/final.done
	$(call hash,$(TILE)/final.done flow/check_gds.py)

$(TILE_VIEWS)/vred_tile.gds: $(TILE_VIEWS)/layout.hash
	rm -f $@ && mkdir -p $(@D)/work
	python3 flow/check_gds.py --gds $(TILE_RESULTS)/6_final.gds --top vred_tile > $(@D)/work/gds.log \
	  || { cat $(@D)/work/gds.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.gds $@.new && mv $@.new $@

$(TILE_VIEWS)/vred_tile.v: $(TILE_VIEWS)/layout.hash
	rm -f $@
	cp $(TILE_RESULTS)/6_final.v $@.new && mv $@.new $@

# ASAP7 has one set of extraction rules, so each corner gets the flow's one extraction.
$(TILE_VIEWS)/vred_tile_slow.spef $(TILE_VIEWS)/vred_tile_typ.spef $(TILE_VIEWS)/vred_tile_fast.spef: \
  $(TILE_VIEWS)/vred_tile_%.spef: $(TILE_VIEWS)/layout.hash
	rm -f $@
	cp $(TILE_RESULTS)/6_final.spef $@.new && mv $@.new $@

# tile: abstract and timing views, as the top was built with them
$(TILE_VIEWS)/abstract.hash: FORCE | $(TILE)/views/vred_tile_slow.lib
	$(call hash,$(TILE)/views/vred_tile.lef flow/check_abstract.tcl tools/views.mk)

$(TILE_VIEWS)/vred_tile.lef: $(TILE_VIEWS)/abstract.hash
	rm -f $@ && mkdir -p $(@D)/work
	$(call layout_script,flow/check_abstract.tcl,$(@D)/work/lef_check.log,CHECK_LEF=$(TILE)/views/vred_tile.lef \
	  CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_MACRO=vred_tile CHECK_BLOCKED='M1 M2 M3 M4 M5' \
	  CHECK_FREE='M6 M7 M8 M9' CHECK_SUPPLY=)
	cp $(TILE)/views/vred_tile.lef $@.new && mv $@.new $@

$(TILE_VIEWS)/timing.hash: FORCE | $(TILE)/views/vred_tile_slow.lib $(TILE)/views/vred_tile_typ.lib $(TILE)/views/vred_tile_fast.lib
	$(call hash,$(addprefix $(TILE)/views/vred_tile_,slow.lib typ.lib fast.lib) flow/check_corners.py)

$(TILE_VIEWS)/vred_tile_slow.lib $(TILE_VIEWS)/vred_tile_typ.lib $(TILE_VIEWS)/vred_tile_fast.lib &: $(TILE_VIEWS)/timing.hash
	rm -f $(TILE_VIEWS)/vred_tile_slow.lib $(TILE_VIEWS)/vred_tile_typ.lib $(TILE_VIEWS)/vred_tile_fast.lib
	mkdir -p $(TILE_VIEWS)/work
	python3 flow/check_corners.py --clock clk_core --show ring_out_valid feed_credit \
	  $(foreach corner,slow typ fast,--$(corner) $(TILE)/views/vred_tile_$(corner).lib) > $(TILE_VIEWS)/work/corners.log \
	  || { cat $(TILE_VIEWS)/work/corners.log; exit 1; }
	for corner in slow typ fast; do \
	  cp $(TILE)/views/vred_tile_$$corner.lib $(TILE_VIEWS)/vred_tile_$$corner.lib.new && \
	  mv $(TILE_VIEWS)/vred_tile_$$corner.lib.new $(TILE_VIEWS)/vred_tile_$$corner.lib || exit 1; \
	done

# tile: constraints of both modes after the tree
$(TILE_VIEWS)/constraints.hash: FORCE | $(TILE)/final.done
	$(call hash,$(TILE)/final.done $(TILE_SDC) $(TILE_SHIFT_SDC) flow/mode_sdc.tcl tools/views.mk,$(SLOW_LIBS) $(FAST_LIBS))

$(TILE_VIEWS)/vred_tile.func.sdc $(TILE_VIEWS)/vred_tile.shift.sdc: $(TILE_VIEWS)/vred_tile.%.sdc: $(TILE_VIEWS)/constraints.hash
	rm -f $@ && mkdir -p $(@D)/work
	$(call layout_script,flow/mode_sdc.tcl,$(@D)/work/$*.sdc.log,VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=$(if $(filter func,$*),$(TILE_SDC),$(TILE_SHIFT_SDC)) \
	  VIEW_SLOW_LIBS='$(SLOW_LIBS)' VIEW_FAST_LIBS='$(FAST_LIBS)' VIEW_OUT=$(@D)/work/vred_tile.$*.sdc)
	test -s $(@D)/work/vred_tile.$*.sdc && mv $(@D)/work/vred_tile.$*.sdc $@

# top: layout, merged with the tile's, netlist and parasitics
$(TOP_VIEWS)/layout.hash: FORCE | $(TOP)/final.done
	$(call hash,$(TOP)/final.done flow/check_gds.py)

$(TOP_VIEWS)/vred.gds: $(TOP_VIEWS)/layout.hash
	rm -f $@ && mkdir -p $(@D)/work
	python3 flow/check_gds.py --gds $(TOP_RESULTS)/6_final.gds --top vred --block vred_tile \
	  --block-gds $(TOP_TILE_GDS) --netlist $(TOP_RESULTS)/6_final.v --allow-empty 'fakeregfile.*' \
	  > $(@D)/work/gds.log || { cat $(@D)/work/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@.new && mv $@.new $@

$(TOP_VIEWS)/vred.v: $(TOP_VIEWS)/layout.hash
	rm -f $@
	cp $(TOP_RESULTS)/6_final.v $@.new && mv $@.new $@

# ASAP7 has one set of extraction rules, so each corner gets the flow's one extraction.
$(TOP_VIEWS)/vred_slow.spef $(TOP_VIEWS)/vred_typ.spef $(TOP_VIEWS)/vred_fast.spef: \
  $(TOP_VIEWS)/vred_%.spef: $(TOP_VIEWS)/layout.hash
	rm -f $@
	cp $(TOP_RESULTS)/6_final.spef $@.new && mv $@.new $@

# top: abstract, with the supply straps on M8 and M9 as its only shapes there
$(TOP_VIEWS)/abstract.hash: FORCE | $(TOP)/final.done
	$(call hash,$(TOP)/final.done flow/top/abstract.tcl flow/check_abstract.tcl tools/views.mk)

$(TOP_VIEWS)/vred.lef: $(TOP_VIEWS)/abstract.hash
	rm -f $@ $(@D)/work/vred.lef && mkdir -p $(@D)/work
	$(call layout_script,flow/top/abstract.tcl,$(@D)/work/lef.log,VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_LEF=$(@D)/work/vred.lef)
	$(call layout_script,flow/check_abstract.tcl,$(@D)/work/lef_check.log,CHECK_LEF=$(@D)/work/vred.lef \
	  CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_MACRO=vred CHECK_BLOCKED='M1 M2 M3 M4 M5 M6 M7' \
	  CHECK_FREE='M8 M9' CHECK_SUPPLY='M8 M9')
	mv $(@D)/work/vred.lef $@

# top: timing views, one corner a session, since with several loaded the fast view gets
# the slow clock-to-output; CORNER_ROLE names the corner to constraints that need it
top_timing_view = $(call layout_script,flow/tile/views.tcl,$(TOP_VIEWS)/work/vred_$(1).lib.log, \
  VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_SDC) \
  VIEW_LIBS='$(2)' VIEW_LIB=$(TOP_VIEWS)/work/vred_$(1).lib CORNER_ROLE=$(if $(filter typ,$(1)),typical,$(1)))

$(TOP_VIEWS)/timing.hash: FORCE | $(TOP)/final.done $(TOP_TILE_LIB) $(TOP_TILE_TYP_LIB) $(TOP_TILE_FAST_LIB)
	$(call hash,$(TOP)/final.done $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_TYP_LIB) $(TOP_TILE_FAST_LIB) \
	  flow/tile/views.tcl flow/check_corners.py tools/views.mk,$(TOP_SLOW_VIEW_LIBS) $(TOP_TYP_VIEW_LIBS) $(TOP_FAST_VIEW_LIBS))

$(TOP_VIEWS)/vred_slow.lib $(TOP_VIEWS)/vred_typ.lib $(TOP_VIEWS)/vred_fast.lib &: $(TOP_VIEWS)/timing.hash
	rm -f $(TOP_VIEWS)/vred_slow.lib $(TOP_VIEWS)/vred_typ.lib $(TOP_VIEWS)/vred_fast.lib $(TOP_VIEWS)/work/vred_*.lib
	mkdir -p $(TOP_VIEWS)/work
	$(call top_timing_view,slow,$(TOP_SLOW_VIEW_LIBS))
	$(call top_timing_view,typ,$(TOP_TYP_VIEW_LIBS))
	$(call top_timing_view,fast,$(TOP_FAST_VIEW_LIBS))
	python3 flow/check_corners.py --clock clk_core --show res_valid op_ready ld_out_valid \
	  $(foreach corner,slow typ fast,--$(corner) $(TOP_VIEWS)/work/vred_$(corner).lib) > $(TOP_VIEWS)/work/corners.log \
	  || { cat $(TOP_VIEWS)/work/corners.log; exit 1; }
	for corner in slow typ fast; do mv $(TOP_VIEWS)/work/vred_$$corner.lib $(TOP_VIEWS)/vred_$$corner.lib || exit 1; done

# top: constraints of both modes after the tree
$(TOP_VIEWS)/constraints.hash: FORCE | $(TOP)/final.done $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)
	$(call hash,$(TOP)/final.done $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
	  flow/mode_sdc.tcl tools/views.mk,$(TOP_SLOW_VIEW_LIBS) $(TOP_FAST_VIEW_LIBS))

$(TOP_VIEWS)/vred.func.sdc $(TOP_VIEWS)/vred.shift.sdc: $(TOP_VIEWS)/vred.%.sdc: $(TOP_VIEWS)/constraints.hash
	rm -f $@ && mkdir -p $(@D)/work
	$(call layout_script,flow/mode_sdc.tcl,$(@D)/work/$*.sdc.log,VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(if $(filter func,$*),$(TOP_SDC),$(TOP_SHIFT_SDC)) \
	  VIEW_SLOW_LIBS='$(TOP_SLOW_VIEW_LIBS)' VIEW_FAST_LIBS='$(TOP_FAST_VIEW_LIBS)' VIEW_OUT=$(@D)/work/vred.$*.sdc)
	test -s $(@D)/work/vred.$*.sdc && mv $(@D)/work/vred.$*.sdc $@

# manifests
$(TILE_VIEWS)/manifest.txt: $(TILE_VIEW_FILES) flow/manifest.py
	python3 flow/manifest.py $(TILE_VIEW_FILES) > $@.new && mv $@.new $@

$(TOP_VIEWS)/manifest.txt: $(TOP_VIEW_FILES) flow/manifest.py
	python3 flow/manifest.py $(TOP_VIEW_FILES) > $@.new && mv $@.new $@

.PHONY: clean-views
clean-views:
	rm -rf $(VIEWS)
