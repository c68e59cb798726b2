# REVISION 2 SOURCES
# Revision 2 is an ECO on release 1.1. The committed sources stay those of 1.1, and make applies the patches in
# eco/rev2 to a copy in the build folder. The copy's design.json names the copy's files.
REV2 ?= build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_BASE_FILES := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)

$(REV2_SRC)/design.json: $(REV2_BASE_FILES) $(REV2_PATCHES)
	rm -rf $(REV2_SRC).new $(REV2_SRC)
	mkdir -p $(REV2_SRC).new
	cp -r rtl tb model design.json $(REV2_SRC).new/
	for patch in $(REV2_PATCHES); do \
	  patch -s -d $(REV2_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV2_SRC)/rtl/#' -e 's#"tb/#"$(REV2_SRC)/tb/#' -e 's#"model/#"$(REV2_SRC)/model/#' \
	  $(REV2_SRC).new/design.json
	mv $(REV2_SRC).new $(REV2_SRC)

.PHONY: rev2-sources
rev2-sources: $(REV2_SRC)/design.json

# REVISION 2 SYNTHESIS
# The patched RTL is synthesised by the flow's own script. The netlist serves the equivalence check alone: the
# layout of revision 2 is release 1.1's final database with the ECO.
REV2_SYNTH := $(REV2)/synth
REV2_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV2_SRC)/design.json"))["files"]))')
REV2_FLOW := $(REV2)/flow

# A make of one of the revision's own folders (below) sees the 1.1 rules alone.
ifeq ($(filter $(abspath $(BUILD)),$(abspath $(REV2_SYNTH)) $(abspath $(REV2_FLOW))),)

$(REV2_SYNTH)/1_synth.v: $(REV2_SRC)/design.json flow/synth.tcl flow/config.mk
	$(MAKE) BUILD=$(REV2_SYNTH) RTL_FILES="$(REV2_RTL)" $@

.PHONY: rev2-synth
rev2-synth: $(REV2_SYNTH)/1_synth.v

# REVISION 2 ECO STAGES
# Each stage runs on the folder's own database, with the stage scripts of 1.1: the patch and its route
# (flow/rev2_eco.tcl), the ECO rounds of timing repair, fill and the final stage. The clock stage is not run again:
# the three new flip-flops hang on existing leaves.
define rev2_stage
	mkdir -p $(REV2_FLOW)/logs $(REV2_FLOW)/reports
	BUILD_DIR=$(abspath $(REV2_FLOW)) STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(3)) NUM_CORES=$(4) \
	  $(OPENROAD) -no_init -exit -threads $(4) -log $(REV2_FLOW)/logs/$(1).log flow/$(1).tcl
endef

$(REV2_FLOW)/r2_1_patch.odb: $(BUILD)/6_final.odb flow/rev2_eco.tcl flow/eco_route.tcl $(STAGE_CORNERS)
	$(call rev2_stage,rev2_eco,$<,$@,$(ROUTE_CORES))

$(REV2_FLOW)/r2_1_patch.spef: $(REV2_FLOW)/r2_1_patch.odb flow/extract.tcl $(STAGE_COMMON)
	$(call rev2_stage,extract,$<,$@,$(NUM_CORES))

$(REV2_FLOW)/5_3_eco.odb: $(REV2_FLOW)/r2_1_patch.odb $(REV2_FLOW)/r2_1_patch.spef flow/eco.tcl flow/eco_route.tcl \
    flow/eco_rounds.sh flow/extract.tcl $(SDC_FILE) $(STAGE_CORNERS)
	BUILD_DIR=$(abspath $(REV2_FLOW)) OPENROAD=$(OPENROAD) NUM_CORES=$(ROUTE_CORES) EXTRACT_CORES=$(NUM_CORES) \
	  ECO_ROUNDS=$(ECO_ROUNDS) bash flow/eco_rounds.sh $(abspath $<) $(abspath $(REV2_FLOW))/r2_1_patch.spef \
	  $(abspath $@) $(abspath $(REV2_FLOW))/5_3_eco.spef $(REV2_FLOW)/logs/eco.log

$(REV2_FLOW)/5_5_fill.odb: $(REV2_FLOW)/5_3_eco.odb flow/fill.tcl $(STAGE_COMMON)
	$(call rev2_stage,fill,$<,$@,$(NUM_CORES))

$(REV2_FLOW)/5_5_fill.spef: $(REV2_FLOW)/5_5_fill.odb flow/extract.tcl $(STAGE_COMMON)
	$(call rev2_stage,extract,$<,$@,$(NUM_CORES))

$(REV2_FLOW)/6_final.odb: $(REV2_FLOW)/5_5_fill.odb $(REV2_FLOW)/5_5_fill.spef flow/final.tcl $(SDC_FILE) \
    $(STAGE_CORNERS)
	FINAL_SPEF=$(abspath $(REV2_FLOW))/5_5_fill.spef $(call rev2_stage,final,$<,$@,$(NUM_CORES))

# The GDS, views, hand-off and checks of revision 2 are the 1.1 targets in a make of the revision's folder, which
# takes its final database as given.
REV2_MAKE = $(MAKE) BUILD=$(REV2_FLOW) -o $(REV2_FLOW)/6_final.odb

$(REV2_FLOW)/6_final.gds: $(REV2_FLOW)/6_final.odb scripts/gds_pins.py
	$(REV2_MAKE) $@

.PHONY: rev2-patch rev2-final rev2-gds
rev2-patch: $(REV2_FLOW)/r2_1_patch.odb
rev2-final: $(REV2_FLOW)/6_final.odb
rev2-gds: $(REV2_FLOW)/6_final.gds
endif
