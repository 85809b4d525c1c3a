# equivalence of two netlists, the macros compared at their pins:
# $(call equivalence_netlists,folder,top,reference netlist,netlist,removed ports,constants,clocks,macro libraries)
define equivalence_netlists
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(SLOW_LIBS) $(8),--lib $(lib)) \
  $(foreach port,$(5),--remove-port $(port)) --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
cp $(4) $(1)/in/net.v
$(if $(5),python3 flow/drop_ports.py $(1)/in/net.v $(5))
cd $$(realpath $(1)) && printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(8),'$(lib)')))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma)$(space),$(strip $(foreach clock,$(7),'$(clock)')))]" \
  "control_rule: off" \
  "constants: {$(6)}" \
  "budget_wall_s: 1200" \
  "threads: $(THREADS)" \
  "report_json: report.json" > job.yaml && \
  $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
