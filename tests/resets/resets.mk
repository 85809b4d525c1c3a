# reset bench: every test at both clk_core periods, on the grade's copy unless RESETS_RTL names other files
RESETS_RTL ?= build/g900/rtl/*.sv build/g900/tb/fakeregfile_128x64.sv
RESETS_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESETS_OUT ?= build/resets
# a run is a test, and after a colon its own plusargs
RESETS_TESTS ?= reset_sweep reset_sweep:+hold=2 reset_fraction enable_hold enable_first ctrl_in_reset
RESETS_PERIODS ?= 1.25 1.111
RESETS_THREADS ?= 4
RESETS_TIMEOUT ?= 120

.PHONY: bench-resets
bench-resets: g900-copy
	@command -v verilator > /dev/null || { echo "FAIL verilator not found"; exit 1; }
	@test -f $(RESETS_CELLS) || { echo "FAIL missing $(RESETS_CELLS)"; exit 1; }
	rm -rf $(RESETS_OUT) && mkdir -p $(RESETS_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j $(RESETS_THREADS) --Mdir $(RESETS_OUT)/obj --top-module vred_reset_tb -o bench \
	  $(RESETS_CELLS) $(RESETS_RTL) tests/resets/vred_reset_tb.sv > $(RESETS_OUT)/build.log 2>&1 \
	  || { tail -20 $(RESETS_OUT)/build.log; echo "FAIL build of the reset bench"; exit 1; }
	@status=0; \
	for run in $(RESETS_TESTS); do \
	  test=$${run%%:*}; extra=$$(echo "$$run" | sed -n 's/^[^:]*://p'); \
	  for period in $(RESETS_PERIODS); do \
	    log=$(RESETS_OUT)/$$(echo "$$run" | tr ':+=' '___')_$${period}.log; \
	    timeout $(RESETS_TIMEOUT) $(RESETS_OUT)/obj/bench +test=$$test $$extra +period_ns=$$period > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	      echo "PASS $$test $$extra at $$period ns"; \
	    else \
	      grep -h "ERROR\|%Error" $$log | head -5; \
	      echo "FAIL $$test $$extra at $$period ns, see $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
