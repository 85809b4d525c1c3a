# The 900 MHz grade (release 2.0): the function of release 1.1, closed at 1.111 ns in the
# outlines and pins of release 1.1 (the plan, section The 900 MHz grade).
#
# Its sources are a copy of rtl/ and tb/ under build/g900/ with the patches of release 1.1
# (eco/) and then the grade's own (grade900/). Its layout scripts are those of the 800 MHz
# levels: flow/tile_900 and flow/top_900 hold their own config.mk and links to the 800 MHz
# scripts, and a link is replaced by a file of its own only where the plan says why.
#
# This file is read by every make. With GRADE=900 it also points the level variables of the
# Makefile and of flow/top/top.mk at the grade, so that the same targets build it.
G900 := build/g900
G900_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard grade900/*.patch) $(wildcard fixes/*.patch)
G900_RTL_NAMES := $(notdir $(wildcard rtl/*.sv))

ifeq ($(GRADE),900)
TILE := build/vred_tile_900
TILE_CONFIG := signoff/vred_tile_900.toml
TILE_FLOW := flow/tile_900
TILE_SDC := constraints/vred_tile_900.func.sdc
TILE_SHIFT_SDC := constraints/vred_tile_900.shift.sdc
TILE_RTL := $(addprefix $(G900)/rtl/,vred_tile.sv vred_fpadd.sv vred_clock_gate.sv)
TOP := build/vred_900
TOP_CONFIG := signoff/vred_900.toml
TOP_FLOW := flow/top_900
TOP_SDC := constraints/vred_900.func.sdc
TOP_SHIFT_SDC := constraints/vred_900.shift.sdc
TOP_RTL := $(addprefix $(G900)/rtl/,$(filter-out vred_fpadd.sv,$(G900_RTL_NAMES)))
VIEWS := build/views_900
TOP_PORT_CLOCK_BOUND := 55.6
endif

# the grade's copy of the sources: rtl/ and tb/, then the patches of release 1.1 and the grade's
.PHONY: g900-copy
g900-copy: $(G900)/copy.done

$(G900)/copy.hash: FORCE
	$(call hash,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(G900_PATCHES))

$(G900)/copy.done: $(G900)/copy.hash
	rm -rf $(G900)/rtl $(G900)/tb && mkdir -p $(G900)/rtl $(G900)/tb
	cp rtl/*.sv $(G900)/rtl/ && cp tb/*.sv $(G900)/tb/
	for p in $(G900_PATCHES); do patch --batch --no-backup-if-mismatch -p1 -d $(G900) < $$p || exit 1; done
	cp $< $@

# the grade's levels read the copy
ifeq ($(GRADE),900)
$(TILE)/synth.hash $(TOP)/synth.hash: | $(G900)/copy.done
endif

# both levels of the grade from the sources to GDS, with the tile's views for the top
.PHONY: final-tile-900 final-900
final-tile-900: g900-copy
	$(MAKE) GRADE=900 final-tile views-tile

final-900: final-tile-900
	$(MAKE) GRADE=900 final-top

# hand-off views of both levels of the grade (build/views_900/)
.PHONY: views-900 picture-900
views-900: final-900
	$(MAKE) GRADE=900 views

picture-900: final-900
	$(MAKE) GRADE=900 picture-tile picture-top

# the own checks on the grade's layout, and the reset bench on its RTL, which sign-off's
# equivalence checks tie to the routed netlists: the power-up reset of 20 ns is 18 cycles
# at 1.111 ns
G900_CHECKS := build/checks/900
G900_CHECK_VARIABLES := GRADE=900 CHECKS=$(G900_CHECKS) CHECK_DESIGN=designs/vred_900.json \
  CHECK_CORE_RESET_CYCLES=18 CHECK_PERIOD_NS=1.111

.PHONY: checks-900
checks-900:
	$(MAKE) -k checks-tile checks-top checks-selftest bench-resets $(G900_CHECK_VARIABLES)

# The routed netlists of releases 1.0 and 1.1, rebuilt from their own sources, against
# the SHA-256 of the released ones (runs/releases.sha256, taken from the release runs).
.PHONY: releases
releases:
	$(MAKE) final-tile views-tile
	$(MAKE) final-top
	$(MAKE) eco-final
	sha256sum -c runs/releases.sha256

# DRC windows of the grade's top that sign-off's runs checked: the lists in runs/drc900/,
# each written from a run's clips by flow/drc_coverage.py --save, and the windows left
.PHONY: drc-coverage-900
drc-coverage-900:
	$(or $(PYTHON_EXE),python3) flow/drc_coverage.py --def build/vred_900/final.def --list \
	  --lef build/vred_tile_900/views/vred_tile.lef $(ASAP7)/lef/fakeregfile_128x64.lef \
	  --drc $(sort $(wildcard runs/drc900/run_*.txt))

# The tile's mean clock insertion from its clock pin at each corner, against the slew at that
# pin: the figures of the table in the grade's top constraints (tile_insertion), which let the
# port budgets count the tiles' registers into the mean clock arrival where the tiles are read
# by their timing views.
TILE_CLOCK_SLEWS := 0 10 20 30 40 60 80 100
.PHONY: tile-clock-900
tile-clock-900: final-tile-900
	mkdir -p build/vred_tile_900/clock
	$(foreach corner,SS TT FF,$(call layout_script,flow/tile/clock_insertion.tcl,build/vred_tile_900/clock/$(corner).log,\
	  CLOCK_CORNER=$(corner) CLOCK_LIBS='$(strip $(call corner_libs,$(corner)))' \
	  CLOCK_ODB=build/vred_tile_900/orfs/results/asap7/vred_tile/base/6_final.odb \
	  CLOCK_SPEF=build/vred_tile_900/orfs/results/asap7/vred_tile/base/6_final.spef \
	  CLOCK_SDC=constraints/vred_tile_900.func.sdc CLOCK_SLEWS='$(TILE_CLOCK_SLEWS)'); \
	  grep "^tile clock:" build/vred_tile_900/clock/$(corner).log;)
