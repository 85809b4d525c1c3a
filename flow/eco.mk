# Release 1.1: a functional ECO on the top's routed database of release 1.0.
# The 1.0 RTL, bench and layout scripts stay as they are; the patches in eco/ are applied
# to a copy under build/eco/, which is synthesized with the project's script. The ECO stage
# then edits a copy of the 1.0 routed database (see the plan, section Release 1.1).
ECO := build/eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
ECO_TB_FILES := $(patsubst tb/%,$(ECO)/tb/%,$(wildcard tb/*.sv))

# the patched copy: the whole rtl/ and tb/ folders, then the patches
.PHONY: eco-copy
eco-copy: $(ECO)/copy.done

$(ECO)/copy.hash: FORCE
	$(call hash,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES))

$(ECO)/copy.done: $(ECO)/copy.hash
	rm -rf $(ECO)/rtl $(ECO)/tb && mkdir -p $(ECO)/rtl $(ECO)/tb
	cp rtl/*.sv $(ECO)/rtl/ && cp tb/*.sv $(ECO)/tb/
	for p in $(ECO_PATCHES); do patch --batch --no-backup-if-mismatch -p1 -d $(ECO) < $$p || exit 1; done
	cp $< $@

# synthesis of the patched copy, as the top's, with the tiles as black boxes
.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v

$(ECO)/synth.hash: FORCE | $(ECO)/copy.done
	$(call hash,$(ECO)/copy.done $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl tools/tools.mk,$(TOP_RTL) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(ECO)/synth/synth.v: $(ECO)/synth.hash
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,vred,$(ECO_RTL_FILES),$(TOP_SDC),$(ECO)/synth,,vred_tile,$(TOP_MACRO_LIBS))

# the plan: the changed register inputs and the cells to add and remove
ECO_PLAN_LIBS = $(SLOW_LIBS) $(TOP_TILE_LIB) $(ASAP7_LIB)/fakeregfile_128x64.lib

.PHONY: eco-plan
eco-plan: $(ECO)/plan/edits.tcl

$(ECO)/plan.hash: FORCE | $(TOP)/final.done $(ECO)/synth/synth.v
	$(call hash,$(TOP)/final.done $(ECO)/synth/synth.v eco/plan.py,$(ECO_PLAN_LIBS))

$(ECO)/plan/edits.tcl: $(ECO)/plan.hash
	rm -rf $(ECO)/plan && mkdir -p $(ECO)/plan
	python3 eco/plan.py --routed $(TOP)/final.v --patched $(ECO)/synth/synth.v --liberty $(ECO_PLAN_LIBS) \
	  --tcl $@.new --report $(ECO)/plan/report.txt
	mv $@.new $@

# the edits on a copy of the routed database, placed and routed, as the flow's fill stage;
# margins in ps, as the layout's (the top's hold margin is 3 ps)
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 3
ECO_RESULTS := $(abspath $(ECO))/orfs/results/asap7/vred/base
ECO_REPORTS := $(abspath $(ECO))/orfs/reports/asap7/vred/base
ECO_FLOW_MAKE = $(subst WORK_HOME=$(abspath $(TOP))/orfs,WORK_HOME=$(abspath $(ECO))/orfs,$(TOP_FLOW_MAKE))

.PHONY: eco-route
eco-route: $(ECO)/route.done

$(ECO)/route.hash: FORCE | $(ECO)/plan/edits.tcl
	$(call hash,$(ECO)/plan/edits.tcl $(TOP)/final.done eco/eco.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO)/route.done: $(ECO)/route.hash
	rm -rf $(ECO)/orfs $(ECO)/final.done && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call layout_script,eco/eco.tcl,$(ECO)/route.log,ECO_THREADS=$(THREADS) ECO_SLOW_LIBS='$(ECO_PLAN_LIBS)' \
	  ECO_FAST_LIBS='$(FAST_LIBS) $(abspath $(TOP_TILE_FAST_LIB)) $(ASAP7_LIB)/fakeregfile_128x64.lib' \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_START=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_LAYER_RC=$(ASAP7)/setRC.tcl \
	  ECO_EDITS=$(ECO)/plan/edits.tcl ECO_REPORTS=$(ECO_REPORTS) ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $< $@

# extraction, reports and the GDS merged with the tile's, by the flow's own last steps
.PHONY: eco-final
eco-final: $(ECO)/final.done

$(ECO)/final.hash: FORCE | $(ECO)/route.done
	$(call hash,$(ECO)/route.done $(TOP_TILE_GDS) $(addprefix $(TOP_FLOW)/,config.mk layer_rc.tcl),$(FLOW_TOOLS))

$(ECO)/final.done: $(ECO)/final.hash
	rm -f $(ECO_RESULTS)/6_final.* $(ECO)/final.def $(ECO)/final.v
	$(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO)/final.log 2>&1 || (tail -30 $(ECO)/final.log; exit 1)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call export_layout,$(ECO_RESULTS)/6_final.odb,$(abspath $(ECO))/final.def,$(abspath $(ECO))/final.v)
	cp $< $@

# the ECO's routed netlist against the patched synthesized one, with scan off
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/equivalence.pass

$(ECO)/equivalence.hash: FORCE | $(ECO)/final.done
	$(call hash,$(ECO)/final.v $(ECO)/synth/synth.v tools/eco.mk,$(TOP_TILE_LIB))

$(ECO)/equivalence.pass: $(ECO)/equivalence.hash
	$(call equivalence_netlists,$(ECO)/equivalence,vred,$(ECO)/synth/synth.v,$(ECO)/final.v,scan_out,scan_en: 0$(comma) scan_mode: 0,clk_core pclk,$(abspath $(TOP_TILE_LIB)) $(ASAP7_LIB)/fakeregfile_128x64.lib)
	cp $< $@

# views of the ECO's top, as the 1.0 top's (see the views' make include)
ECO_VIEWS := $(VIEWS)/vred_eco
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/vred,$(VIEW_KINDS))

.PHONY: views-eco
views-eco: $(ECO_VIEWS)/manifest.txt

$(ECO_VIEWS)/layout.hash: FORCE | $(ECO)/final.done
	$(call hash,$(ECO)/final.done flow/check_gds.py)

$(ECO_VIEWS)/vred.gds: $(ECO_VIEWS)/layout.hash
	rm -f $@ && mkdir -p $(@D)/work
	python3 flow/check_gds.py --gds $(ECO_RESULTS)/6_final.gds --top vred --block vred_tile \
	  --block-gds $(TOP_TILE_GDS) --netlist $(ECO_RESULTS)/6_final.v --allow-empty 'fakeregfile.*' \
	  > $(@D)/work/gds.log || { cat $(@D)/work/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@.new && mv $@.new $@

$(ECO_VIEWS)/vred.v: $(ECO_VIEWS)/layout.hash
	rm -f $@
	cp $(ECO_RESULTS)/6_final.v $@.new && mv $@.new $@

$(ECO_VIEWS)/vred_slow.spef $(ECO_VIEWS)/vred_typ.spef $(ECO_VIEWS)/vred_fast.spef: \
  $(ECO_VIEWS)/vred_%.spef: $(ECO_VIEWS)/layout.hash
	rm -f $@
	cp $(ECO_RESULTS)/6_final.spef $@.new && mv $@.new $@

$(ECO_VIEWS)/abstract.hash: FORCE | $(ECO)/final.done
	$(call hash,$(ECO)/final.done flow/top/abstract.tcl flow/check_abstract.tcl tools/views.mk)

$(ECO_VIEWS)/vred.lef: $(ECO_VIEWS)/abstract.hash
	rm -f $@ $(@D)/work/vred.lef && mkdir -p $(@D)/work
	$(call layout_script,flow/top/abstract.tcl,$(@D)/work/lef.log,VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEW_LEF=$(@D)/work/vred.lef)
	$(call layout_script,flow/check_abstract.tcl,$(@D)/work/lef_check.log,CHECK_LEF=$(@D)/work/vred.lef \
	  CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_MACRO=vred CHECK_BLOCKED='M1 M2 M3 M4 M5 M6 M7' \
	  CHECK_FREE='M8 M9' CHECK_SUPPLY='M8 M9')
	mv $(@D)/work/vred.lef $@

eco_timing_view = $(call layout_script,flow/tile/views.tcl,$(ECO_VIEWS)/work/vred_$(1).lib.log, \
  VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=$(TOP_SDC) \
  VIEW_LIBS='$(2)' VIEW_LIB=$(ECO_VIEWS)/work/vred_$(1).lib)

$(ECO_VIEWS)/timing.hash: FORCE | $(ECO)/final.done $(TOP_TILE_LIB) $(TOP_TILE_TYP_LIB) $(TOP_TILE_FAST_LIB)
	$(call hash,$(ECO)/final.done $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_TYP_LIB) $(TOP_TILE_FAST_LIB) \
	  flow/tile/views.tcl flow/check_corners.py tools/views.mk,$(TOP_SLOW_VIEW_LIBS) $(TOP_TYP_VIEW_LIBS) $(TOP_FAST_VIEW_LIBS))

$(ECO_VIEWS)/vred_slow.lib $(ECO_VIEWS)/vred_typ.lib $(ECO_VIEWS)/vred_fast.lib &: $(ECO_VIEWS)/timing.hash
	rm -f $(ECO_VIEWS)/vred_slow.lib $(ECO_VIEWS)/vred_typ.lib $(ECO_VIEWS)/vred_fast.lib $(ECO_VIEWS)/work/vred_*.lib
	mkdir -p $(ECO_VIEWS)/work
	$(call eco_timing_view,slow,$(TOP_SLOW_VIEW_LIBS))
	$(call eco_timing_view,typ,$(TOP_TYP_VIEW_LIBS))
	$(call eco_timing_view,fast,$(TOP_FAST_VIEW_LIBS))
	python3 flow/check_corners.py --clock clk_core --show res_valid op_ready ld_out_valid \
	  $(foreach corner,slow typ fast,--$(corner) $(ECO_VIEWS)/work/vred_$(corner).lib) > $(ECO_VIEWS)/work/corners.log \
	  || { cat $(ECO_VIEWS)/work/corners.log; exit 1; }
	for corner in slow typ fast; do mv $(ECO_VIEWS)/work/vred_$$corner.lib $(ECO_VIEWS)/vred_$$corner.lib || exit 1; done

$(ECO_VIEWS)/constraints.hash: FORCE | $(ECO)/final.done $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)
	$(call hash,$(ECO)/final.done constraints/vred.func.sdc constraints/vred.shift.sdc $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
	  flow/mode_sdc.tcl tools/views.mk,$(TOP_SLOW_VIEW_LIBS) $(TOP_FAST_VIEW_LIBS))

$(ECO_VIEWS)/vred.func.sdc $(ECO_VIEWS)/vred.shift.sdc: $(ECO_VIEWS)/vred.%.sdc: $(ECO_VIEWS)/constraints.hash
	rm -f $@ && mkdir -p $(@D)/work
	$(call layout_script,flow/mode_sdc.tcl,$(@D)/work/$*.sdc.log,VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=constraints/vred.$*.sdc \
	  VIEW_SLOW_LIBS='$(TOP_SLOW_VIEW_LIBS)' VIEW_FAST_LIBS='$(TOP_FAST_VIEW_LIBS)' VIEW_OUT=$(@D)/work/vred.$*.sdc)
	test -s $(@D)/work/vred.$*.sdc && mv $(@D)/work/vred.$*.sdc $@

$(ECO_VIEWS)/manifest.txt: $(ECO_VIEW_FILES) flow/manifest.py
	python3 flow/manifest.py $(ECO_VIEW_FILES) > $@.new && mv $@.new $@

# the DRC windows that the ECO touches, and which the sign-off runs named in ECO_DRC checked
ECO_DRC ?= $(wildcard build/signoff/vred_eco/drc build/signoff/vred_eco.drc*/drc)

.PHONY: eco-drc-windows
eco-drc-windows: $(ECO)/final.done
	$(or $(PYTHON_EXE),python3) eco/drc_windows.py --start $(TOP)/final.def --final $(ECO)/final.def $(if $(ECO_DRC),--drc $(ECO_DRC))

# pictures of the routed ECO top, whole and around the new cells (east edge, um)
ECO_PICTURE_AREA ?= 355 140 370.224 170
.PHONY: picture-eco
picture-eco: $(ECO)/final.png $(ECO)/final_area.png

$(ECO)/final.png: $(ECO)/final.done
	cd $(ECO) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=final.def PICTURE_PNG=final.png PICTURE_ROUTES=1 \
	  PICTURE_TILE_LEF=$(abspath $(TOP_TILE_LEF)) openroad -exit $(abspath $(TOP_FLOW))/picture.tcl > picture_final.log 2>&1

$(ECO)/final_area.png: $(ECO)/final.done
	cd $(ECO) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=final.def PICTURE_PNG=final_area.png PICTURE_ROUTES=1 \
	  PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_RESOLUTION=0.01 \
	  PICTURE_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	  openroad -exit $(abspath $(TOP_FLOW))/picture.tcl > picture_area.log 2>&1
