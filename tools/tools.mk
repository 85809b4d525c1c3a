THREADS ?= 6

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
VT_TAGS := L R SL
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# DFFHQx4 has no scan twin, and the platform's small cells crowd the router
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# synthesis: $(call synthesize,top,rtl,sdc,folder,kept modules,black boxes,macro libraries)
SYNTH_EXE := gatesyn
define synthesize
SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_KEEP='$(5)' \
SYNTH_BLACKBOX='$(6)' SYNTH_MACRO_LIBS='$(7)' \
SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1
grep -h "FLOW-040\|ERROR" $(4)/synth.log || true
endef

# layout: the flow's make with the router and placer in place of openroad
PNR_EXE := /usr/local/bin/laypnr
FLOW_TOOLS := OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  TOOL_REPORTS_TCL=$(abspath tools/reports.tcl)

# database to DEF and netlist: $(call export_layout,odb,def,verilog)
define export_layout
printf 'read_db %s\nwrite_def %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $(1) $(2) $(3) > $(2).tcl
$(PNR_EXE) -exit $(2).tcl > $(2).log 2>&1
endef

# timing view of one corner, and the abstract: $(call write_views,odb,spef,sdc,libraries,lib,lef)
define write_views
VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_SDC=$(3) VIEW_LIBS='$(4)' VIEW_LIB=$(5) $(if $(6),VIEW_LEF=$(6)) \
$(PNR_EXE) -exit flow/tile/views.tcl > $(5).log 2>&1
endef

# equivalence: $(call equivalence,folder,top,rtl,netlist,removed ports,constants,synthesis stages,job keys)
# The job keys are a file of further 'key: value' lines, for example a reset and its length, and
# they replace the recipe's lines of the same keys.
# The checker refuses inputs in its working folder and paths through links. Where the
# reference holds an x (a read past the end of an array that is no power of two), any
# value of the netlist may stand for it.
EQCHECK_EXE := eqcheck
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
cp $(4) $(1)/in/net.v
$(if $(7),cp -r $(7) $(1)/in/stages)
$(if $(5),python3 flow/drop_ports.py $(1)/in/net.v $(5))
cd $$(realpath $(1)) && printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk_core']" \
  $(if $(6),"constants: {$(6)}") \
  $(if $(7),"hints: ['in/stages']") \
  "budget_wall_s: 600" \
  "threads: $(THREADS)" \
  "report_json: report.json" > job.yaml && \
  $(if $(8),sed 's/:.*//' $(abspath $(8)) | while read -r key; do sed -i "/^$$key:/d" job.yaml; done && \
    cat $(abspath $(8)) >> job.yaml &&) \
  $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
TOOL_EXES := $(SYNTH_EXE) $(PNR_EXE) $(EQCHECK_EXE)

comma := ,
empty :=
space := $(empty) $(empty)
