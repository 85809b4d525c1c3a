# equivalence of mutated copies of the rtl with the rtl, one folder each
MUTANT_PROOFS := tile_22 tile_93 tile_11 tile_92 top_100 defined_22 defined_93
MUTANTS := build/mutants

.PRECIOUS: $(MUTANTS)/%/rtl.done $(MUTANTS)/%/synth/synth.v

# the tile's mutants are proved at the tile, the scheduler's at the tree of the scheduler, and a
# defined_ proof takes the tile's patch with the ring data compared only while ring_out_valid is high
proof_patch = $(patsubst defined_%,tile_%,$(1))
proof_top = $(if $(filter tile_%,$(1)),vred_tile,$(if $(filter defined_%,$(1)),vred_tile_defined,vred_sched_tree))
proof_keys = tools/$(if $(filter top_%,$(1)),mutant_reset_tree.yaml,mutant_reset.yaml)
proof_rtl = $(if $(filter tile_%,$(1)),$(TILE_RTL),$(if $(filter defined_%,$(1)),$(TILE_RTL) tests/mutants/tile_defined.sv,rtl/vred_sched_tree.sv rtl/vred_clock_gate.sv))

.PHONY: mutant-proofs
mutant-proofs:
	@status=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  if $(MAKE) -s $(MUTANTS)/$$mutant/proof.pass > $(MUTANTS)/$$mutant.log 2>&1; then \
	    echo "PASS $$mutant"; \
	  else \
	    echo "FAIL $$mutant: $$(tail -n 3 $(MUTANTS)/$$mutant.log | tr '\n' ' ')"; status=1; \
	  fi; \
	done; \
	exit $$status

# a copy that the patch must change
$(MUTANTS)/%/rtl.done: tests/mutants/tile_*.patch tests/mutants/top_*.patch tests/mutants/tile_defined.sv $(TILE_RTL) rtl/vred_sched_tree.sv
	rm -rf $(MUTANTS)/$* && mkdir -p $(MUTANTS)/$*/synth $(MUTANTS)/$*/tests/mutants
	cp -r rtl $(MUTANTS)/$*/rtl
	cp tests/mutants/tile_defined.sv $(MUTANTS)/$*/tests/mutants/
	patch -s -d $(MUTANTS)/$* -p1 < tests/mutants/$(call proof_patch,$*).patch
	! diff -rq rtl $(MUTANTS)/$*/rtl > /dev/null
	touch $@

$(MUTANTS)/%/synth/synth.v: $(MUTANTS)/%/rtl.done
	$(call synthesize,$(call proof_top,$*),$(addprefix $(MUTANTS)/$*/,$(call proof_rtl,$*)),$(TILE_SDC),$(MUTANTS)/$*/synth,,)
	test -s $@

$(MUTANTS)/%/proof.pass: $(MUTANTS)/%/synth/synth.v
	$(call equivalence,$(MUTANTS)/$*/equivalence,$(call proof_top,$*),$(call proof_rtl,$*),$<,,scan_en: 0,$(MUTANTS)/$*/synth/stages,$(call proof_keys,$*))
	touch $@

# every run of the bench on a copy of the rtl with the probe's assertions
PROBE := build/mutant_probe
PROBE_PATCH ?= tests/mutants/probe.patch
PROBE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: mutant-probe
mutant-probe:
	rm -rf $(PROBE) && mkdir -p $(PROBE)
	cp -r rtl $(PROBE)/rtl
	patch -s -d $(PROBE) -p1 < $(PROBE_PATCH)
	(realpath $(PROBE_CELLS); python3 -c "import json; d = json.load(open('design.json')); \
	  print('\n'.join(d['files'] + d['bench']['files']))" | sed 's|^rtl/|$(PROBE)/rtl/|' | xargs realpath) > $(PROBE)/files.f
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(PROBE)/runs.txt
	@status=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); mkdir -p $(PROBE)/run$$run; \
	  ($(call simulate_asserted,$(PROBE)/run$$run,$(PROBE)/files.f,vred_tb,$$plusargs +cases=$(abspath tests/cases) +period_ns=1.25)); \
	  if [ $$? -eq 0 ] && tail -n 5 $(PROBE)/run$$run/sim.log | grep -q "^BENCH PASS"; then echo "PASS $$plusargs"; \
	  else echo "FAIL $$plusargs: $$(grep -m 1 'probe:\|ERROR' $(PROBE)/run$$run/sim.log)"; status=1; fi; \
	done < $(PROBE)/runs.txt; \
	exit $$status
