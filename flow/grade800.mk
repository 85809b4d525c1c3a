# The 800 MHz grade of the current release (1.2): the sources of release 1.1 with the
# fixes in fixes/, and a new top in the outline and pins of release 1.1 (the plan, section
# Release 1.2 and 2.1). The tile's RTL is unchanged, so the grade uses the tile of release
# 1.0, built from rtl/.
#
# Its sources are a copy of rtl/ and tb/ under build/g800/ with the patches of release 1.1
# (eco/) and the fixes. With GRADE=800 the top's variables of flow/top/top.mk point at the
# grade, so that the same targets build it.
G800 := build/g800
G800_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard fixes/*.patch)
G800_RTL_NAMES := $(notdir $(wildcard rtl/*.sv))

ifeq ($(GRADE),800)
TOP := build/vred_800
TOP_FLOW := flow/top_800
TOP_RTL := $(addprefix $(G800)/rtl/,$(filter-out vred_fpadd.sv,$(G800_RTL_NAMES)))
VIEWS := build/views_800
TOP_PORT_CLOCK_BOUND := 62.5
endif

# the grade's copy of the sources: rtl/ and tb/, then the patches
.PHONY: g800-copy
g800-copy: $(G800)/copy.done

$(G800)/copy.hash: FORCE
	$(call hash,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(G800_PATCHES))

$(G800)/copy.done: $(G800)/copy.hash
	rm -rf $(G800)/rtl $(G800)/tb && mkdir -p $(G800)/rtl $(G800)/tb
	cp rtl/*.sv $(G800)/rtl/ && cp tb/*.sv $(G800)/tb/
	for p in $(G800_PATCHES); do patch --batch --no-backup-if-mismatch -p1 -d $(G800) < $$p || exit 1; done
	cp $< $@

ifeq ($(GRADE),800)
$(TOP)/synth.hash: | $(G800)/copy.done
endif

# the top of the grade from the sources to GDS, on the tile and its views
.PHONY: final-800 views-800 picture-800
final-800: g800-copy
	$(MAKE) final-tile views-tile
	$(MAKE) GRADE=800 final-top

views-800: final-800
	$(MAKE) GRADE=800 views

picture-800: final-800
	$(MAKE) picture-tile
	$(MAKE) GRADE=800 picture-top

# the own checks on the grade's layout, and the reset bench on its RTL
G800_CHECKS := build/checks/800
G800_CHECK_VARIABLES := GRADE=800 CHECKS=$(G800_CHECKS) CHECK_DESIGN=design.json

.PHONY: checks-800 bench-resets-800
checks-800:
	$(MAKE) -k checks-tile checks-top checks-selftest bench-resets-800 $(G800_CHECK_VARIABLES)

# The grade's APB side may miss a core reset of under 4 cycles (the plan, section Core reset
# alone), so the sweep of 2-cycle resets runs only on the 900 MHz grade.
bench-resets-800: g800-copy
	$(MAKE) bench-resets RESETS_RTL='$(G800)/rtl/*.sv $(G800)/tb/fakeregfile_128x64.sv' RESETS_PERIODS=1.25 \
	  RESETS_OUT=build/resets_800 RESETS_TESTS='$(filter-out reset_sweep:+hold=2,$(RESETS_TESTS))'
