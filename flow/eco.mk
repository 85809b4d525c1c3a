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

# the edits on a copy of the routed database, placed and routed, as the flow's fill stage
ECO_RESULTS := $(abspath $(ECO))/orfs/results/asap7/vred/base
ECO_REPORTS := $(abspath $(ECO))/orfs/reports/asap7/vred/base
ECO_FLOW_MAKE = $(subst WORK_HOME=$(abspath $(TOP))/orfs,WORK_HOME=$(abspath $(ECO))/orfs,$(TOP_FLOW_MAKE))

.PHONY: eco-route
eco-route: $(ECO)/route.done

$(ECO)/route.hash: FORCE | $(ECO)/plan/edits.tcl
	$(call hash,$(ECO)/plan/edits.tcl $(TOP)/final.done eco/eco.tcl,$(SLOW_LIBS) $(THREADS))

$(ECO)/route.done: $(ECO)/route.hash
	rm -rf $(ECO)/orfs $(ECO)/final.done && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call layout_script,eco/eco.tcl,$(ECO)/route.log,ECO_THREADS=$(THREADS) ECO_LIBS='$(ECO_PLAN_LIBS)' \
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
