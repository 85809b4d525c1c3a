SIM_EXE := poppy

# Netlists run without the cells' specify blocks, so only clock edges time them and every
# register starts at x. The RTL runs without its assertions, which fire on that unknown
# state before the reset has reached them.
SIM_NETLIST_OPTIONS := -nospecify
SIM_RTL_OPTIONS := --no-assert

# four-state simulation: $(call simulate,folder,file list,top,defines,plusargs,netlist or rtl)
define simulate
cd $(1) && $(SIM_EXE) sim -f $(abspath $(2)) --top $(3) $(foreach define,$(4),+define+$(define)) $(5) \
  $(if $(filter rtl,$(6)),$(SIM_RTL_OPTIONS),$(SIM_NETLIST_OPTIONS)) +incdir+. \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > sim.log 2>&1
endef

# one session of the layout tool's timer, set up by the CHECK_* variables in the
# environment: $(call time_flat,script,log)
define time_flat
$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
endef

# four-state simulation of the rtl with its assertions on, for probes that add their own:
# $(call simulate_asserted,folder,file list,top,plusargs)
define simulate_asserted
cd $(1) && $(SIM_EXE) sim -f $(abspath $(2)) --top $(3) $(4) +incdir+. \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > sim.log 2>&1
endef
