export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/views.mk
include tools/eco.mk

# The grade: 800 for the 800 MHz grade (release 1.2) and 900 for the 900 MHz grade (release
# 2.1), whose sources, folders and settings flow/grade800.mk and flow/grade900.mk give. Empty
# builds the levels of release 1.0 from rtl/, from which release 1.1 was made. The targets of
# a grade are the same; 'make GRADE=900 final-tile' builds the grade's tile.
GRADE ?=
include flow/grade800.mk
include flow/grade900.mk

.PHONY: all
all: place-tile

TILE_RTL ?= rtl/vred_tile.sv rtl/vred_fpadd.sv rtl/vred_clock_gate.sv
TILE_SDC ?= constraints/vred_tile.func.sdc
TILE_SHIFT_SDC ?= constraints/vred_tile.shift.sdc
TILE_FLOW ?= flow/tile
TILE ?= build/vred_tile
TILE_CONFIG ?= signoff/vred_tile.toml
TILE_RESULTS := $(abspath $(TILE))/orfs/results/asap7/vred_tile/base

# the flow's own make, told never to remake 1_2_yosys.v and .sdc, which come from synth-tile
TILE_FLOW_MAKE = MAKEFLAGS= make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) WORK_HOME=$(abspath $(TILE))/orfs \
  TILE_SDC=$(abspath $(TILE_SDC)) $(FLOW_TOOLS) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# a stage is redone when the content of its inputs changes, because its hash
# file is rewritten only when the hashes differ
define hash
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

# synthesis is flat, since kept adder borders cost the operand select 65 ps
TILE_SYNTH_KEEP :=

.PHONY: synth-tile
synth-tile: $(TILE)/synth/synth.v

$(TILE)/synth.hash: FORCE
	$(call hash,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(TILE_RTL) $(TILE_SYNTH_KEEP))

$(TILE)/synth/synth.v: $(TILE)/synth.hash
	rm -rf $(TILE)/synth && mkdir -p $(TILE)/synth
	$(call synthesize,vred_tile,$(TILE_RTL),$(TILE_SDC),$(TILE)/synth,$(TILE_SYNTH_KEEP))

# floorplan, scan swap, taps, slices and grid
.PHONY: floorplan-tile
floorplan-tile: $(TILE)/floorplan.done

TILE_FLOORPLAN_INPUTS := $(TILE_SDC) $(addprefix $(TILE_FLOW)/,config.mk outline.mk dont_use.tcl pins.tcl scan_swap.tcl slices.tcl pdn.tcl)

$(TILE)/floorplan.hash: FORCE | $(TILE)/synth/synth.v
	$(call hash,$(TILE)/synth/synth.v $(TILE_FLOORPLAN_INPUTS),$(FLOW_TOOLS))

$(TILE)/floorplan.done: $(TILE)/floorplan.hash
	rm -rf $(TILE)/orfs $(TILE)/place.done
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW_MAKE) $(TILE_RESULTS)/2_floorplan.odb > $(TILE)/floorplan.log 2>&1 || (tail -30 $(TILE)/floorplan.log; exit 1)
	cp $< $@

# global placement, scan stitching, repair and detailed placement
.PHONY: place-tile
place-tile: $(TILE)/place.done

TILE_PLACE_INPUTS := $(TILE)/floorplan.done $(addprefix $(TILE_FLOW)/,config.mk scan_stitch.tcl checks.tcl)

$(TILE)/place.hash: FORCE | $(TILE)/floorplan.done
	$(call hash,$(TILE_PLACE_INPUTS),$(FLOW_TOOLS))

$(TILE)/place.done: $(TILE)/place.hash
	rm -f $(TILE_RESULTS)/3_* $(TILE)/place.def $(TILE)/place.v
	$(TILE_FLOW_MAKE) $(TILE_RESULTS)/3_place.odb > $(TILE)/place.log 2>&1 || (tail -30 $(TILE)/place.log; exit 1)
	$(call export_layout,$(TILE_RESULTS)/3_place.odb,$(abspath $(TILE))/place.def,$(abspath $(TILE))/place.v)
	cp $< $@

# clock tree, routing, fill and GDS
.PHONY: final-tile
final-tile: $(TILE)/final.done

TILE_FINAL_INPUTS := $(TILE)/place.done $(addprefix $(TILE_FLOW)/,config.mk post_cts.tcl)

$(TILE)/final.hash: FORCE | $(TILE)/place.done
	$(call hash,$(TILE_FINAL_INPUTS),$(FLOW_TOOLS))

$(TILE)/final.done: $(TILE)/final.hash
	rm -f $(TILE_RESULTS)/[456]_* $(TILE)/final.def $(TILE)/final.v
	$(TILE_FLOW_MAKE) finish > $(TILE)/final.log 2>&1 || (tail -30 $(TILE)/final.log; exit 1)
	$(call export_layout,$(TILE_RESULTS)/6_final.odb,$(abspath $(TILE))/final.def,$(abspath $(TILE))/final.v)
	cp $< $@

# abstract and timing views for the top, one corner a session
.PHONY: views-tile
views-tile: $(TILE)/views/vred_tile_slow.lib $(TILE)/views/vred_tile_typ.lib $(TILE)/views/vred_tile_fast.lib

$(TILE)/views/vred_tile_slow.lib: $(TILE)/final.done
	mkdir -p $(@D)
	$(call write_views,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,$(TILE_SDC),$(SLOW_LIBS),$@,$(@D)/vred_tile.lef)

$(TILE)/views/vred_tile_typ.lib: $(TILE)/final.done
	mkdir -p $(@D)
	$(call write_views,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,$(TILE_SDC),$(TYPICAL_LIBS),$@)

$(TILE)/views/vred_tile_fast.lib: $(TILE)/final.done
	mkdir -p $(@D)
	$(call write_views,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,$(TILE_SDC),$(FAST_LIBS),$@)

.PHONY: check-final-tile
check-final-tile: $(TILE)/final.done
	python3 flow/check_floorplan.py --routed --def $(TILE)/final.def --config $(TILE_FLOW)/config.mk \
	  --sites $(TILE_RESULTS)/slice_sites.tsv --lef-folder $(FLOW_HOME)/platforms/asap7/lef

# equivalence of the synthesized and of the placed, stitched netlist with the rtl
.PHONY: equivalence-tile
equivalence-tile: $(TILE)/equivalence/synth.pass $(TILE)/equivalence/place.pass

$(TILE)/equivalence/synth.hash: FORCE | $(TILE)/synth/synth.v
	$(call hash,$(TILE_RTL) $(TILE)/synth/synth.v tools/tools.mk)

$(TILE)/equivalence/synth.pass: $(TILE)/equivalence/synth.hash
	$(call equivalence,$(TILE)/equivalence/synth,vred_tile,$(TILE_RTL),$(TILE)/synth/synth.v,,,$(TILE)/synth/stages)
	cp $< $@

$(TILE)/equivalence/place.hash: FORCE | $(TILE)/place.done
	$(call hash,$(TILE_RTL) $(TILE)/place.v tools/tools.mk)

$(TILE)/equivalence/place.pass: $(TILE)/equivalence/place.hash
	$(call equivalence,$(TILE)/equivalence/place,vred_tile,$(TILE_RTL),$(TILE)/place.v,scan_out,scan_en: 0,$(TILE)/synth/stages)
	cp $< $@

# the routed netlist, with its tree and hold buffers
.PHONY: equivalence-final-tile
equivalence-final-tile: $(TILE)/equivalence/final.pass

$(TILE)/equivalence/final.hash: FORCE | $(TILE)/final.done
	$(call hash,$(TILE_RTL) $(TILE)/final.v tools/tools.mk)

$(TILE)/equivalence/final.pass: $(TILE)/equivalence/final.hash
	$(call equivalence,$(TILE)/equivalence/final,vred_tile,$(TILE_RTL),$(TILE)/final.v,scan_out,scan_en: 0,$(TILE)/synth/stages)
	cp $< $@

# checks of the placed tile
.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE)/place.done
	python3 flow/check_floorplan.py --def $(TILE)/place.def --config $(TILE_FLOW)/config.mk \
	  --sites $(TILE_RESULTS)/slice_sites.tsv --lef-folder $(FLOW_HOME)/platforms/asap7/lef

# The slice placement alone, on a floorplan database with its taps (SLICE_DB), for
# example a copy of 2_3_floorplan_tapcell.odb. It writes slices.odb and slice_sites.tsv
# to SLICE_OUT and leaves the flow's own databases alone.
define place_slices
@test -n "$(SLICE_DB)" || { echo "name the database: SLICE_DB=path.odb"; exit 1; }
@case "$(abspath $(SLICE_OUT))/" in */orfs/*) echo "SLICE_OUT lies in the flow's results"; exit 1;; esac
mkdir -p $(SLICE_OUT)
rm -f $(SLICE_OUT)/slices.odb $(SLICE_OUT)/slice_sites.tsv
SLICE_DB=$(abspath $(SLICE_DB)) SLICE_SCRIPT=$(abspath $(1)) SLICE_OUT=$(abspath $(SLICE_OUT)) \
  $(call layout_script,flow/place_slices.tcl,$(SLICE_OUT)/slices.log) || (tail -20 $(SLICE_OUT)/slices.log; exit 1)
@grep "^slices:" $(SLICE_OUT)/slices.log
endef

.PHONY: slices-tile
slices-tile: SLICE_OUT ?= build/slices/vred_tile
slices-tile:
	$(call place_slices,$(TILE_FLOW)/slices.tcl)

.PHONY: early-tile
early-tile: $(TILE)/place.done
	signoff run $(TILE_CONFIG) --early $(TILE)/place.def --out build/signoff/$(notdir $(basename $(TILE_CONFIG))).early

# pictures of the placed and the routed tile
.PHONY: picture-tile
picture-tile: $(TILE)/place.png $(TILE)/final.png

$(TILE)/place.png: $(TILE)/place.done
	cd $(TILE) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=place.def PICTURE_PNG=place.png \
	  openroad -exit $(abspath $(TILE_FLOW))/picture.tcl > picture.log 2>&1

$(TILE)/final.png: $(TILE)/final.done
	cd $(TILE) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=final.def PICTURE_PNG=final.png \
	  openroad -exit $(abspath $(TILE_FLOW))/picture.tcl > picture_final.log 2>&1

# continuous integration
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_EXES) signoff openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing flow scripts in FLOW_HOME"; exit 1; }

# CI makes the grades' copies of the sources first, since the streams would race on their
# hash files, and then runs three streams side by side within the machine's 15 cores: the
# tiles' sign-off checks, the tops' of both grades, and the 900 MHz grade's layout with the
# reset checks of its own bench. The mutants and coverage of the top run on the 900 MHz grade, whose RTL
# differs from the 800 MHz grade's only in the core reset state held for the APB side.
CI_TILE_JOBS ?= 4
CI_TOP_JOBS ?= 5
CI_LAYOUT_THREADS ?= 6

.PHONY: ci ci-tile ci-top ci-layout
ci: check-tools
	$(MAKE) g800-copy g900-copy
	$(MAKE) -j 3 --output-sync=target ci-tile ci-top ci-layout
	$(MAKE) checks-selftest $(G900_CHECK_VARIABLES)

ci-tile:
	signoff run signoff/vred_tile.toml --only lock,design,bench -j $(CI_TILE_JOBS) --out build/signoff/vred_tile.bench
	signoff run signoff/vred_tile.toml --only mutants -j $(CI_TILE_JOBS) --out build/signoff/vred_tile.mutants
	signoff run signoff/vred_tile.toml --only coverage -j $(CI_TILE_JOBS) --out build/signoff/vred_tile.coverage
	signoff run signoff/vred_tile_900.toml --only lock,design,bench -j $(CI_TILE_JOBS) --out build/signoff/vred_tile_900.bench

ci-top:
	signoff run signoff/vred.toml --only lock,design,bench -j $(CI_TOP_JOBS) --out build/signoff/vred.bench
	signoff run signoff/vred_900.toml --only lock,design,bench -j $(CI_TOP_JOBS) --out build/signoff/vred_900.bench
	signoff run signoff/vred_900.toml --only mutants -j $(CI_TOP_JOBS) --out build/signoff/vred_900.mutants
	signoff run signoff/vred_900.toml --only coverage -j $(CI_TOP_JOBS) --out build/signoff/vred_900.coverage

ci-layout:
	tests/skid_depth/run.sh 6
	$(MAKE) bench-resets bench-resets-800
	$(MAKE) final-tile-900 THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) GRADE=900 equivalence-tile check-floorplan-tile early-tile THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) GRADE=900 early-top-synth THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) final-900 THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) GRADE=900 check-floorplan-top THREADS=$(CI_LAYOUT_THREADS)

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

# top level
-include flow/top/top.mk

# hand-off views of both levels
include flow/views.mk

# release 1.1: the functional ECO on the routed top of release 1.0
include flow/eco.mk

# the project's own checks: flat timing, scan shift, four-state reset and the targets
-include checks/checks.mk

# the reset bench of its own (tests/resets)
include tests/resets/resets.mk

# equivalence proofs of mutants that no test can catch
-include tests/mutants/proofs.mk

# Releases 1.2 and 2.1, both grades: the routed levels of releases 1.0 and 1.1 are rebuilt
# first, since their netlists are compared with the released ones and the [frozen] checks
# start from their DEFs. Then each grade in turn: its levels from the sources to GDS with
# views and pictures, the whole sign-off of its tile, and of its top beside the own checks
# on the grade's layout and the reset bench on its RTL. Every sign-off step runs even when an
# earlier one fails. A release run, SIGNOFF_FLAGS=--release, compares its figures with the
# record that a run with the default --record has written and that is committed.
SIGNOFF_JOBS ?= 11
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-800 signoff-900
signoff:
	status=0; $(MAKE) releases || status=1; \
	$(MAKE) signoff-800 || status=1; \
	$(MAKE) signoff-900 || status=1; \
	exit $$status

signoff-800:
	$(MAKE) eco-final && $(MAKE) final-800 && $(MAKE) views-800 picture-800 || exit 1; \
	status=0; \
	signoff run signoff/vred_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vred_tile || status=1; \
	{ $(MAKE) -k checks-800 > build/checks_800.log 2>&1; echo $$? > build/checks_800.status; } & \
	signoff run signoff/vred.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vred || status=1; \
	wait; cat build/checks_800.log; [ "$$(cat build/checks_800.status)" = 0 ] || status=1; \
	exit $$status

signoff-900:
	$(MAKE) eco-final && $(MAKE) final-900 && $(MAKE) views-900 picture-900 || exit 1; \
	status=0; \
	signoff run signoff/vred_tile_900.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vred_tile_900 || status=1; \
	{ $(MAKE) -k checks-900 > build/checks_900.log 2>&1; echo $$? > build/checks_900.status; } & \
	signoff run signoff/vred_900.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vred_900 || status=1; \
	wait; cat build/checks_900.log; [ "$$(cat build/checks_900.status)" = 0 ] || status=1; \
	exit $$status

# the top's constraints on its synthesized netlist
.PHONY: early-top-synth
early-top-synth: $(TOP)/synth/synth.v
	signoff run $(TOP_CONFIG) --early $(TOP)/synth/synth.v --out build/signoff/$(notdir $(basename $(TOP_CONFIG))).early_synth

# pictures of the placed and the routed top
.PHONY: picture-top
picture-top: $(TOP)/place.png $(TOP)/final.png

$(TOP)/final.png: $(TOP)/final.done
	cd $(TOP) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=final.def PICTURE_PNG=final.png PICTURE_ROUTES=1 \
	  PICTURE_TILE_LEF=$(abspath $(TOP_TILE_LEF)) openroad -exit $(abspath $(TOP_FLOW))/picture.tcl > picture_final.log 2>&1

$(TOP)/place.png: $(TOP)/place.done
	cd $(TOP) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=place.def PICTURE_PNG=place.png \
	  PICTURE_TILE_LEF=$(abspath $(TOP_TILE_LEF)) openroad -exit $(abspath $(TOP_FLOW))/picture.tcl > picture.log 2>&1
