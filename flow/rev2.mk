# REVISION 2 SOURCES
# Revision 2 is an ECO on release 1.1. The committed sources stay those of 1.1, and make applies the patches in
# eco/rev2 to a copy in the build folder. The copy's design.json names the copy's files.
REV2 ?= build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_BASE_FILES := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/reset/*)

$(REV2_SRC)/design.json: $(REV2_BASE_FILES) $(REV2_PATCHES)
	rm -rf $(REV2_SRC).new $(REV2_SRC)
	mkdir -p $(REV2_SRC).new
	mkdir -p $(REV2_SRC).new/tests
	cp -r rtl tb model design.json $(REV2_SRC).new/
	cp -r tests/reset $(REV2_SRC).new/tests/
	for patch in $(REV2_PATCHES); do \
	  patch -s -d $(REV2_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV2_SRC)/rtl/#' -e 's#"tb/#"$(REV2_SRC)/tb/#' -e 's#"model/#"$(REV2_SRC)/model/#' \
	  $(REV2_SRC).new/design.json
	mv $(REV2_SRC).new $(REV2_SRC)

.PHONY: rev2-sources test-rev2
rev2-sources: $(REV2_SRC)/design.json

# The revision's model tests, its lock, design and bench checks on the patched copy, and the crossing bench, for
# CI.
test-rev2: rev2-sources test-rev2-crossing
	$(PYTHON) -m pytest -q $(REV2_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/tadley_pfs_rev2.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/rev2_function

# The APB reset race needs one synchronizer a clk cycle late, which the sign-off bench cannot do without reaching
# into dut: the crossing bench joins the APB registers and the core's crossing as the top does, with apb_alive
# delayed. 1.1 must fail it and revision 2 must pass it.
.PHONY: test-rev2-crossing
test-rev2-crossing: rev2-sources
	mkdir -p $(REV2)/crossing
	if CROSSING_BUILD=$(abspath $(REV2))/crossing/rev1 bash tests/crossing/run.sh rtl > $(REV2)/crossing/rev1.log; then \
	  echo "the crossing bench passed 1.1, which has the APB reset race"; exit 1; fi
	grep '^CROSSING FAIL' $(REV2)/crossing/rev1.log
	CROSSING_BUILD=$(abspath $(REV2))/crossing/rev2 bash tests/crossing/run.sh $(REV2_SRC)/rtl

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
	$(5) BUILD_DIR=$(abspath $(REV2_FLOW)) STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(3)) NUM_CORES=$(4) \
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
	$(call rev2_stage,final,$<,$@,$(NUM_CORES),FINAL_SPEF=$(abspath $(REV2_FLOW))/5_5_fill.spef)

# The GDS, views, hand-off and checks of revision 2 are the 1.1 targets in a make of the revision's folder, which
# takes its final database as given.
REV2_MAKE = $(MAKE) BUILD=$(REV2_FLOW) -o $(REV2_FLOW)/6_final.odb

$(REV2_FLOW)/6_final.gds: $(REV2_FLOW)/6_final.odb scripts/gds_pins.py
	$(REV2_MAKE) $@

.PHONY: rev2-patch rev2-final rev2-gds
rev2-patch: $(REV2_FLOW)/r2_1_patch.odb
rev2-final: $(REV2_FLOW)/6_final.odb
rev2-gds: $(REV2_FLOW)/6_final.gds

# The patch must stop on a database that lacks one of the registers that it looks for, before it changes anything.
.PHONY: check-rev2-eco-negative
check-rev2-eco-negative: $(BUILD)/4_cts.odb | $(CHECK_BUILD)
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(CHECK_BUILD))/renamed_register.odb \
	  REGISTER='u_core_control.tag_sticky$$_SDFF_PP0_' NEW_NAME=renamed_tag_sticky \
	  $(OPENROAD) -no_init -exit tests/eco/rename_register.tcl > $(CHECK_BUILD)/renamed_register.log 2>&1
	if BUILD_DIR=$(abspath $(CHECK_BUILD)) STAGE_IN=$(abspath $(CHECK_BUILD))/renamed_register.odb \
	  STAGE_OUT=$(abspath $(CHECK_BUILD))/renamed_register_eco.odb NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/rev2_eco.tcl > $(CHECK_BUILD)/negative_rev2_eco.log 2>&1; then \
	  echo "flow/rev2_eco.tcl passed a database without the tag_sticky register"; exit 1; fi
	grep -F 'REV2 ECO FAIL no register u_core_control.tag_sticky$$_SDFF_PP0_' $(CHECK_BUILD)/negative_rev2_eco.log
	test ! -f $(CHECK_BUILD)/renamed_register_eco.odb

# REVISION 2 HAND-OFF
# Its views sit beside 1.1's, and its LEF must equal 1.1's, since the pins, the outline and the routed layers stay.
.PHONY: rev2-handoff rev2-check-lef
handoff: handoff-base rev2-handoff

rev2-handoff: rev2-gds
	$(REV2_MAKE) handoff-base
	$(MAKE) rev2-check-lef

rev2-check-lef:
	cmp $(BUILD)/handoff/tadley_pfs.lef $(REV2_FLOW)/handoff/tadley_pfs.lef
	@echo "REV2 LEF equals 1.1's LEF"

# REVISION 2 SIGN-OFF
# The sign-off run, the IR drop in locked traffic and the own checks on the revision's final database, RTL and
# hand-off: scan shift through every chain, the four-state reset simulation, clock insertion and skew with the new
# sinks, the Liberty views, LEF against GDS and the abutment of two copies. The negative checks of these scripts
# run on 1.1 alone, since the scripts are the same.
REV2_CHECKS := check-scan-shift check-reset-x check-clock-tree check-liberty check-lef-gds check-abutment
REV2_SIGNOFF_OUT := build/signoff/tadley_pfs_rev2

.PHONY: signoff-rev2
signoff-rev2:
	$(MAKE) rev2-sources rev2-synth rev2-handoff
	$(REV2_MAKE) worst-paths
	@failed=0; rm -f $(REV2_FLOW)/logs/signoff.rc; \
	( $(SIGNOFF) run signoff/tadley_pfs_rev2.toml --record -j $(SIGNOFF_CORES) --out $(REV2_SIGNOFF_OUT) \
	  > $(REV2_FLOW)/logs/signoff.log 2>&1; \
	  echo $$? > $(REV2_FLOW)/logs/signoff.rc ) & \
	for check in $(REV2_CHECKS); do \
	  if DESIGN_JSON=$(REV2_SRC)/design.json RESET_X_BENCH=$(REV2_SRC)/tests/reset/reset_x_tb.sv \
	    $(REV2_MAKE) $$check SCAN_SHIFT_DB=$(REV2_FLOW)/6_final.odb CLOCK_TREE_DB=$(REV2_FLOW)/6_final.odb \
	    CLOCK_TREE_SPEF=$(abspath $(REV2_FLOW))/6_final.spef; then echo "PASSED rev2 $$check"; \
	  else echo "FAILED rev2 $$check"; failed=$$((failed + 1)); fi; \
	done; \
	wait; \
	if $(SIGNOFF) run signoff/tadley_pfs_rev2_locked.toml --only power,ir -j $(SIGNOFF_CORES) \
	  --out build/signoff/tadley_pfs_rev2_locked > $(REV2_FLOW)/logs/signoff_locked.log 2>&1 && \
	  grep -q "^PASS  ir " $(REV2_FLOW)/logs/signoff_locked.log; then echo "PASSED rev2 IR drop in locked traffic"; \
	else echo "FAILED rev2 IR drop in locked traffic"; failed=$$((failed + 1)); fi; \
	grep -E "^(PASS|FAIL)  (power|ir) |^figures" $(REV2_FLOW)/logs/signoff_locked.log; \
	cat $(REV2_FLOW)/logs/signoff.log; \
	[ "$$(cat $(REV2_FLOW)/logs/signoff.rc)" = 0 ] || { echo "FAILED rev2 signoff run"; failed=$$((failed + 1)); }; \
	tail -1 $(REV2_FLOW)/logs/signoff.log; echo "signoff rev2: $$failed failed"; [ $$failed -eq 0 ]
else
handoff: handoff-base
endif
