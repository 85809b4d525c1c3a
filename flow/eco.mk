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
