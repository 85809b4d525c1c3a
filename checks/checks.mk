include tools/sim.mk

CHECKS ?= build/checks
CHECK_OUT ?= $(CHECKS)
CHECK_THREADS := 3
CHECK_LEF_FOLDER := $(ASAP7)/lef
CHECK_CELL_LEFS := $(foreach vt,L R SL,$(CHECK_LEF_FOLDER)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEF := $(CHECK_LEF_FOLDER)/fakeregfile_128x64.lef
CHECK_SRAM_LIB := $(ASAP7_LIB)/fakeregfile_128x64.lib
CHECK_SRAM_MODEL := tb/fakeregfile_128x64.sv

# routed tile
# Only files that no rule of the layout's make builds may stand as prerequisites here, so
# that a check never starts a stage of the layout. The synthesized netlists are therefore
# read without being named as prerequisites.
CHECK_TILE_RESULTS := $(TILE_RESULTS)
CHECK_TILE_DEF ?= $(TILE)/final.def
CHECK_TILE_NETLIST ?= $(TILE)/final.v
CHECK_TILE_SPEF ?= $(CHECK_TILE_RESULTS)/6_final.spef
CHECK_TILE_LEF ?= $(TILE)/views/vred_tile.lef
CHECK_TILE_SYNTH ?= $(TILE)/synth/synth.v
CHECK_TILE_SITES ?= $(CHECK_TILE_RESULTS)/slice_sites.tsv

# routed top, or the placed one with CHECK_TOP_DEF=build/vred/cts.def CHECK_TOP_NETLIST=build/vred/cts.v
# CHECK_TOP_SPEF= (its own wires are then left out of the timing, which is reported as a miss)
CHECK_TOP_RESULTS := $(TOP_RESULTS)
CHECK_TOP_DEF ?= $(TOP)/final.def
CHECK_TOP_NETLIST ?= $(TOP)/final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_SYNTH ?= $(TOP)/synth/synth.v
CHECK_TOP_SITES ?= $(CHECK_TOP_RESULTS)/slice_sites.tsv
CHECK_RESET_NETLIST ?= $(CHECK_TOP_NETLIST)

# bars
CHECK_SLACK_BAR ?= 0
# the tiles' mean clock insertion read flat against the constraints' table, where they carry one (ps)
CHECK_INSERTION_BAR ?= 2
CHECK_SLVT_SHARE ?= 28
CHECK_TILE_UTILIZATION ?= 60
CHECK_TOP_UTILIZATION ?= 54
CHECK_CHANNEL ?= 10
CHECK_ASPECT ?= 1.8 2.2
CHECK_SLICE_SHARE ?= 95

# reset lengths in cycles of each reset's own clock: the specification's power-up rule,
# both resets held together for 4 pclk cycles (16 clk_core cycles)
CHECK_CORE_RESET_CYCLES ?= 16
CHECK_APB_RESET_CYCLES ?= 4
CHECK_PERIOD_NS ?= 1.25

CHECK_FUNC_SDC := $(TOP_SDC)
CHECK_SHIFT_SDC := $(TOP_SHIFT_SDC)
CHECK_DESIGN ?= design.json
CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")

# cell models
# The platform models only the RVT cells. The LVT and SLVT cells behave alike, so each
# model file is copied with their suffix.
$(CHECKS)/cells/cells.f:
	rm -rf $(@D) && mkdir -p $(@D)
	for vt in R L SL; do \
	  for model in $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v $(ASAP7)/verilog/stdcell/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	  done; \
	done
	ls $(abspath $(@D))/*.v > $@

# scan shift: $(call scan_shift,folder,top,netlists,models,defines)
define scan_shift
rm -rf $(1) && mkdir -p $(1)
python3 checks/scan_chains.py --netlist $(3) --top $(2) --lef-folder $(CHECK_LEF_FOLDER) \
  --table $(1)/chains.svh > $(1)/chains.log 2>&1 || (cat $(1)/chains.log; exit 1)
tail -1 $(1)/chains.log
(cat $(CHECKS)/cells/cells.f; realpath $(3) $(4) tests/scan_shift/scan_shift_tb.sv) > $(1)/files.f
@start=$$(date +%s.%N); ($(call simulate,$(1),$(1)/files.f,scan_shift_tb,$(5),,netlist)); status=$$?; \
  grep -h "^chain\|^all " $(1)/sim.log; [ $$status -eq 0 ] || grep -h "^ERROR\|error:" $(1)/sim.log | head -5; \
  echo "scan shift simulation of $(2): $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; exit $$status
endef

# four-state reset: $(call reset_x,folder,design files,netlist or rtl)
define reset_x
rm -rf $(1) && mkdir -p $(1)
(cat $(CHECKS)/cells/cells.f; realpath $(2) $(CHECK_SRAM_MODEL) tests/reset_x/reset_x_tb.sv) > $(1)/files.f
@start=$$(date +%s.%N); ($(call simulate,$(1),$(1)/files.f,reset_x_tb,, \
  +core_reset_cycles=$(CHECK_CORE_RESET_CYCLES) +apb_reset_cycles=$(CHECK_APB_RESET_CYCLES) +period_ns=$(CHECK_PERIOD_NS),$(3))); status=$$?; \
  grep -h "^ok\|^MISS\|resets asserted" $(1)/sim.log; [ $$status -eq 0 ] || grep -h "^ERROR\|error:" $(1)/sim.log | head -5; \
  echo "reset simulation of the $(3): $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; exit $$status
endef

# flat timing of the top with every tile: $(call flat_timing,folder,corner,mode,sdc,libraries)
define flat_timing
mkdir -p $(1)
@start=$$(date +%s.%N); \
  CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_SDC=$(abspath $(4)) CHECK_LIBS='$(5) $(CHECK_SRAM_LIB)' \
  CHECK_NETLISTS='$(abspath $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))' CHECK_TOP=vred \
  CHECK_BLOCK=vred_tile CHECK_BLOCK_COUNT=8 CHECK_MACRO=fakeregfile_128x64 CHECK_SPEF='$(if $(CHECK_TOP_SPEF),$(abspath $(CHECK_TOP_SPEF)))' \
  CHECK_BLOCK_SPEF=$(abspath $(CHECK_TILE_SPEF)) CHECK_SLACK_BAR=$(CHECK_SLACK_BAR) \
  CHECK_INSERTION_BAR=$(CHECK_INSERTION_BAR) \
  $(call time_flat,checks/flat_timing.tcl,$(1)/$(2)_$(3).log); status=$$?; \
  grep -h "^ok\|^MISS\|registers of\|budgets:\|^note\|^parasitics\|^Error" $(1)/$(2)_$(3).log; \
  echo "flat timing, $(3) mode, $(2) corner: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; exit $$status
endef

# targets on a routed layout: $(call targets,level,def,macro LEFs,synthesized netlist,sites,utilization)
define targets
@python3 checks/targets.py --level $(1) --def $(2) --lef $(CHECK_CELL_LEFS) $(3) --synthesized $(4) --sites $(5) \
  --utilization $(6) --slvt-share $(CHECK_SLVT_SHARE) --channel $(CHECK_CHANNEL) --aspect $(CHECK_ASPECT) \
  --slice-share $(CHECK_SLICE_SHARE)
endef

# every check of a level runs, one after the other, and the level fails if one of them does
define each_check
@failed=""; for check in $(2); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
  if [ -n "$$failed" ]; then echo "$(1) failed:$$failed"; exit 1; fi; echo "$(1) passed"
endef

# tile
.PHONY: checks-tile checks-tile-scan checks-tile-targets
checks-tile:
	$(call each_check,checks-tile,checks-tile-scan checks-tile-targets)

checks-tile-scan: $(CHECK_TILE_NETLIST) $(CHECKS)/cells/cells.f
	$(call scan_shift,$(CHECK_OUT)/vred_tile/scan_shift,vred_tile,$(CHECK_TILE_NETLIST))

checks-tile-targets: $(CHECK_TILE_DEF) $(CHECK_TILE_SITES)
	$(call targets,tile,$(CHECK_TILE_DEF),,$(CHECK_TILE_SYNTH),$(CHECK_TILE_SITES),$(CHECK_TILE_UTILIZATION))

# top
CHECK_FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF)

.PHONY: checks-top checks-top-setup checks-top-hold checks-top-shift-setup checks-top-shift-hold
.PHONY: checks-top-scan checks-top-reset checks-top-reset-rtl checks-top-targets
checks-top:
	$(call each_check,checks-top,checks-top-setup checks-top-hold checks-top-shift-setup checks-top-shift-hold \
	  checks-top-scan checks-top-reset checks-top-reset-rtl checks-top-targets)

checks-top-setup: $(CHECK_FLAT_INPUTS)
	$(call flat_timing,$(CHECK_OUT)/vred/timing,slow,func,$(CHECK_FUNC_SDC),$(SLOW_LIBS))

checks-top-hold: $(CHECK_FLAT_INPUTS)
	$(call flat_timing,$(CHECK_OUT)/vred/timing,fast,func,$(CHECK_FUNC_SDC),$(FAST_LIBS))

checks-top-shift-setup: $(CHECK_FLAT_INPUTS)
	$(call flat_timing,$(CHECK_OUT)/vred/timing,slow,shift,$(CHECK_SHIFT_SDC),$(SLOW_LIBS))

checks-top-shift-hold: $(CHECK_FLAT_INPUTS)
	$(call flat_timing,$(CHECK_OUT)/vred/timing,fast,shift,$(CHECK_SHIFT_SDC),$(FAST_LIBS))

checks-top-scan: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS)/cells/cells.f
	$(call scan_shift,$(CHECK_OUT)/vred/scan_shift,vred,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),$(CHECK_SRAM_MODEL),VRED_TOP)

checks-top-reset: $(CHECK_RESET_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS)/cells/cells.f
	$(call reset_x,$(CHECK_OUT)/vred/reset_x,$(CHECK_RESET_NETLIST) $(CHECK_TILE_NETLIST),netlist)

checks-top-reset-rtl: $(CHECKS)/cells/cells.f
	$(call reset_x,$(CHECK_OUT)/vred/reset_x_rtl,$(CHECK_RTL),rtl)

checks-top-targets: $(CHECK_TOP_DEF) $(CHECK_TOP_SITES) $(CHECK_TILE_LEF)
	$(call targets,top,$(CHECK_TOP_DEF),$(CHECK_TILE_LEF) $(CHECK_SRAM_LEF),$(CHECK_TOP_SYNTH),$(CHECK_TOP_SITES),$(CHECK_TOP_UTILIZATION))

# self-test: each check on a faulty input must fail, and on the figure that the fault touches
SELFTEST := $(CHECKS)/selftest

# $(call must_fail,name,expected line,make arguments)
define must_fail
if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(3) CHECK_OUT=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).log 2>&1; then \
  echo "selftest $(1): passed a faulty input"; failed=1; \
elif grep -q '$(2)' $(SELFTEST)/$(1).log; then \
  echo "selftest $(1): fails as it must: $$(grep -m1 '$(2)' $(SELFTEST)/$(1).log | cut -c1-110)"; \
else \
  echo "selftest $(1): fails, but not on its figure"; tail -3 $(SELFTEST)/$(1).log; failed=1; \
fi
endef

.PHONY: checks-selftest
checks-selftest: $(CHECK_TILE_DEF) $(CHECK_TILE_NETLIST) $(CHECK_TILE_SITES) $(CHECK_TOP_DEF) $(CHECKS)/cells/cells.f
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	python3 checks/bad_inputs.py move-slices $(CHECK_TILE_DEF) $(SELFTEST)/moved_slices.def --sites $(CHECK_TILE_SITES)
	python3 checks/bad_inputs.py slvt $(CHECK_TILE_DEF) $(SELFTEST)/slvt.def --every 3
	python3 checks/bad_inputs.py move-tile $(CHECK_TOP_DEF) $(SELFTEST)/wide_channel.def --instance u_tile3 --distance 6
	python3 checks/bad_inputs.py scan-enable $(CHECK_TILE_NETLIST) $(SELFTEST)/broken_chain.v
	@failed=0; \
	$(call must_fail,timing,MISS  setup WNS,checks-top-setup CHECK_SLACK_BAR=1000); \
	$(if $(filter 900,$(GRADE)),$(call must_fail,insertion,MISS  tile insertion,checks-top-hold CHECK_INSERTION_BAR=-1);) \
	$(call must_fail,scan,chains do not shift,checks-tile-scan CHECK_TILE_NETLIST=$(SELFTEST)/broken_chain.v); \
	$(call must_fail,reset,MISS  op_ready,checks-top-reset-rtl CHECK_CORE_RESET_CYCLES=0 CHECK_APB_RESET_CYCLES=0); \
	$(call must_fail,slices,MISS  slice registers,checks-tile-targets CHECK_TILE_DEF=$(SELFTEST)/moved_slices.def); \
	$(call must_fail,slvt,MISS  SLVT,checks-tile-targets CHECK_TILE_DEF=$(SELFTEST)/slvt.def); \
	$(call must_fail,utilization,MISS  utilization,checks-tile-targets CHECK_TILE_UTILIZATION=70); \
	$(call must_fail,channel,MISS  channels,checks-top-targets CHECK_TOP_DEF=$(SELFTEST)/wide_channel.def); \
	$(call must_fail,outline,MISS  outline,checks-top-targets CHECK_ASPECT="2.5 3.0"); \
	if [ $$failed -ne 0 ]; then echo "checks-selftest failed"; exit 1; fi; echo "checks-selftest passed"

# SRAM accesses on the sustained runs of the testbench, and their power from the SRAM's Liberty view
POWER_OUT := build/power
POWER_TESTS := workload tree_long
POWER_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

$(POWER_OUT)/%/trace.txt: FORCE $(CHECKS)/cells/cells.f
	rm -rf $(@D) && mkdir -p $(@D)
	(cat $(CHECKS)/cells/cells.f; realpath $(CHECK_RTL) $(POWER_BENCH) tb/vred_tb_sram_count.sv) > $(@D)/files.f
	($(call simulate,$(@D),$(@D)/files.f,vred_tb,,+test=$* +cases=$(abspath tests/cases) +sram_trace=trace.txt,rtl)) \
	  || (grep -v warning $(@D)/sim.log | tail -5; exit 1)
	grep -h "window\|^tree of\|^FIGURE\|^BENCH" $(@D)/sim.log

.PHONY: sram-power
sram-power: $(foreach test,$(POWER_TESTS),$(POWER_OUT)/$(test)/trace.txt)
	python3 flow/sram_power.py --lib $(CHECK_SRAM_LIB) $(foreach test,$(POWER_TESTS),--run $(test)=$(POWER_OUT)/$(test)) \
	  | tee $(POWER_OUT)/sram_power.txt
