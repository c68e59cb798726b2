FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
SHELL := /bin/bash

include flow/config.mk

BUILD ?= build/flow
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NICKNAME)/base

# RTL SOURCES
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

export FLOW_HOME
export FLOW_DIR := $(abspath flow)
export BUILD_DIR := $(abspath $(BUILD))

.PHONY: synth floorplan outline pins taps pdn scan place global-place detail-place timing check-floorplan clean FORCE

synth: $(BUILD)/1_synth.v
outline: $(BUILD)/2_1_outline.odb
pins: $(BUILD)/2_2_pins.odb
taps: $(BUILD)/2_3_taps.odb
pdn: $(BUILD)/2_4_pdn.odb
scan: $(BUILD)/2_5_scan.odb
floorplan: scan
global-place: $(BUILD)/3_1_global_place.odb
detail-place: $(BUILD)/3_2_detail_place.odb
place: detail-place
timing: $(BUILD)/reports/timing.rpt

# BUILD FOLDER
# build/ is a link into /var/cache on the team machines. A fresh clone gets a plain folder.
$(BUILD)/stamps:
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink -m build)"; fi
	mkdir -p $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and not on new dates.
# The build folder's path and the checkout's path are left out of it, so that a copy of a build (make second-route)
# is up to date, and a make started in another checkout of the same content does not rebuild the stages.
define stamp
$(BUILD)/stamps/$(1).sha256: $(2) FORCE | $(BUILD)/stamps
	@{ sha256sum $(2) | sed -e 's#  $(BUILD)/#  BUILD/#' -e 's#  $(PROJECT_DIR)/#  #'; echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1) changed"; fi
endef

STAGE_COMMON := flow/load.tcl flow/fingerprint.tcl

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl,\
  $(RTL_FILES) $(HYPOTHESES) $(ASAP7_USE_VT) $(ABC_CLOCK_PERIOD_IN_PS) $(CLOCK_GATE_MIN_FLOPS) $(SYNTH_DONT_USE)))
$(eval $(call stamp,outline,$(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON),\
  $(START_UTILIZATION) $(DIE_ASPECT) $(DIE_WIDTH) $(CORE_WIDTH) $(CORE_MARGIN_Y) $(CORE_MARGIN_X_MIN) $(MACRO_WEST_ORIENT) $(MACRO_EAST_ORIENT) $(MACRO_PIN_HALO) $(MACRO_BACK_HALO) $(MACRO_BLOCK_X)))
$(eval $(call stamp,pins,$(BUILD)/2_1_outline.odb flow/pins.tcl $(STAGE_COMMON),\
  $(PIN_LAYERS_WEST_EAST) $(PIN_LAYER_NORTH_SOUTH)))
$(eval $(call stamp,taps,$(BUILD)/2_2_pins.odb flow/taps.tcl $(STAGE_COMMON),$(TAP_DISTANCE)))
$(eval $(call stamp,pdn,$(BUILD)/2_3_taps.odb flow/pdn.tcl $(STAGE_COMMON),$(TOP_SUPPLY_LAYER)))
$(eval $(call stamp,scan,$(BUILD)/2_4_pdn.odb flow/scan.tcl $(STAGE_COMMON),$(NON_SCAN_FLOPS)))
$(eval $(call stamp,global_place,$(BUILD)/2_5_scan.odb flow/global_place.tcl flow/fanout_tree.tcl $(SDC_FILE) $(STAGE_COMMON),\
  $(PLACE_DENSITY) $(ROUTING_LAYERS)))
$(eval $(call stamp,detail_place,$(BUILD)/3_1_global_place.odb flow/detail_place.tcl $(SDC_FILE) $(STAGE_COMMON),))
$(eval $(call stamp,timing,$(BUILD)/3_2_detail_place.odb flow/timing.tcl $(SDC_FILE) $(STAGE_COMMON),))

# SYNTHESIS
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha256
	$(MAKE) -C $(FLOW_HOME) -f Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" HYPOTHESES=$(HYPOTHESES) NUM_CORES=$(NUM_CORES) do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_cells.txt $(BUILD)/reports/

# PHYSICAL STAGES
define openroad_stage
	STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(3)) NUM_CORES=$(or $(4),$(NUM_CORES)) \
	  $(OPENROAD) -no_init -exit -threads $(or $(4),$(NUM_CORES)) -log $(BUILD)/logs/$(1).log flow/$(1).tcl
endef

# Routing stages run on more threads. The count is pinned, since the detailed router repeats exactly only
# at a fixed thread count.
ROUTE_CORES ?= 12
# The detailed route alone may take another count, or a seed that shuffles its workers' net order (-or_seed with
# -or_k); the seed gives a second routing solution from the same global route (make second-route), while another
# count, or a seed without swaps, did not.
DRT_CORES ?= $(ROUTE_CORES)
DRT_SEED ?=
DRT_SEED_K ?= 0.1

$(BUILD)/2_1_outline.odb: $(BUILD)/stamps/outline.sha256
	$(call openroad_stage,floorplan,$(BUILD)/1_synth.v,$@)

$(BUILD)/2_2_pins.odb: $(BUILD)/stamps/pins.sha256
	$(call openroad_stage,pins,$(BUILD)/2_1_outline.odb,$@)

$(BUILD)/2_3_taps.odb: $(BUILD)/stamps/taps.sha256
	$(call openroad_stage,taps,$(BUILD)/2_2_pins.odb,$@)

$(BUILD)/2_4_pdn.odb: $(BUILD)/stamps/pdn.sha256
	$(call openroad_stage,pdn,$(BUILD)/2_3_taps.odb,$@)

$(BUILD)/2_5_scan.odb: $(BUILD)/stamps/scan.sha256
	$(call openroad_stage,scan,$(BUILD)/2_4_pdn.odb,$@)

$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place.sha256
	$(call openroad_stage,global_place,$(BUILD)/2_5_scan.odb,$@)

$(BUILD)/3_2_detail_place.odb: $(BUILD)/stamps/detail_place.sha256
	$(call openroad_stage,detail_place,$(BUILD)/3_1_global_place.odb,$@)

$(BUILD)/reports/timing.rpt: $(BUILD)/stamps/timing.sha256
	$(call openroad_stage,timing,$(BUILD)/3_2_detail_place.odb,$@)

# CHECKS
FLOORPLAN_SETTINGS ?= flow/config.mk

check-floorplan: $(BUILD)/3_2_detail_place.odb
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  --odb $< --start $(BUILD)/2_5_scan.odb --config $(FLOORPLAN_SETTINGS) --report $(BUILD)/reports/check_floorplan.txt

clean:
	rm -rf $(BUILD)

# PLACED DESIGN CHECKS
.PHONY: check-placed early
check-placed: $(BUILD)/3_2_detail_place.odb
	STAGE_IN=$(abspath $<) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  -log $(BUILD)/logs/check_placed.log flow/check_placed.tcl

early: $(BUILD)/3_2_detail_place.odb
	$(SIGNOFF) run signoff/tadley_pfs.toml --early $< -j $(SIGNOFF_CORES) --out build/signoff/early

# TESTS
# The test command of the project, which CI runs: model self-tests, the RTL bench with
# coverage and mutants, the column of four copies, and the flow through placement with
# its checks.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: test test-model test-function test-reset test-column test-flow
TEST_STEPS := test-model test-function test-rev2 test-reset test-column test-flow

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-model:
	$(PYTHON) -m pytest -q model/test_model.py

test-function:
	$(SIGNOFF) run signoff/tadley_pfs.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function

test-column:
	bash tests/column/run_column.sh

test-reset:
	$(MAKE) check-reset-x check-reset-x-negative

test-flow:
	$(MAKE) place timing
	$(MAKE) check-placed check-floorplan check-vt early
	$(MAKE) check-negative check-vt-negative

# Each own check must fail on a deliberately bad input: a bank column in the wrong
# orientation and a 1.96:1 die for the floorplan check, a cell without supply pins for the placed check.
.PHONY: check-negative
check-negative: $(BUILD)/3_2_detail_place.odb
	sed 's/^export MACRO_EAST_ORIENT .*/export MACRO_EAST_ORIENT   = R0/' flow/config.mk > $(BUILD)/bad_orient.mk
	if $(MAKE) check-floorplan FLOORPLAN_SETTINGS=$(BUILD)/bad_orient.mk > $(BUILD)/logs/negative_floorplan.log 2>&1; then \
	  echo "check-floorplan passed a wrong bank orientation"; exit 1; fi
	grep "FAIL settings: MACRO_EAST_ORIENT" $(BUILD)/logs/negative_floorplan.log
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(BUILD))/short_die.odb $(OPENROAD) -no_init -exit tests/floorplan/short_die.tcl
	if $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -python scripts/check_floorplan.py --odb $(BUILD)/short_die.odb \
	  --start $(BUILD)/2_5_scan.odb --config flow/config.mk > $(BUILD)/logs/negative_die.log 2>&1; then \
	  echo "check-floorplan passed a 1.96:1 die"; exit 1; fi
	grep "FAIL die aspect" $(BUILD)/logs/negative_die.log
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(BUILD))/bad_supply.odb $(OPENROAD) -no_init -exit flow/break_supply.tcl
	if STAGE_IN=$(abspath $(BUILD))/bad_supply.odb $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  flow/check_placed.tcl > $(BUILD)/logs/negative_placed.log 2>&1; then \
	  echo "check_placed.tcl passed a cell without supply pins"; exit 1; fi
	grep "CHECK PLACED FAIL" $(BUILD)/logs/negative_placed.log

# LAYOUT PICTURE
.PHONY: picture
picture: $(BUILD)/reports/placed.png
$(BUILD)/reports/placed.png: $(BUILD)/3_2_detail_place.odb scripts/placement_picture.py
	$(OPENROAD) -python -no_init -exit scripts/placement_picture.py $< $@

.PHONY: layout-picture
layout-picture: $(BUILD)/reports/layout.png
$(BUILD)/reports/layout.png: $(BUILD)/6_final.gds scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $< $@ 500

# SCAN, CLOCK TREE AND ROUTING
.PHONY: scan-stitch cts grt drt eco clock-eco fill final gds check-clock-tree
scan-stitch: $(BUILD)/3_3_scan.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
drt: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
clock-eco: $(BUILD)/5_4_clock.odb
fill: $(BUILD)/5_5_fill.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

STAGE_CORNERS := flow/load_corners.tcl flow/fingerprint.tcl

$(BUILD)/3_3_scan.odb: $(BUILD)/3_2_detail_place.odb flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call openroad_stage,scan_stitch,$<,$@)

$(BUILD)/4_cts.odb: $(BUILD)/3_3_scan.odb flow/cts.tcl $(SDC_FILE) $(STAGE_CORNERS)
	$(call openroad_stage,cts,$<,$@)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/grt.tcl scripts/congestion_picture.py $(SDC_FILE) $(STAGE_CORNERS)
	$(call openroad_stage,grt,$<,$@,$(ROUTE_CORES))
	$(OPENROAD) -python -no_init -exit scripts/congestion_picture.py $@ $(BUILD)/5_1_grt.segments \
	  $(BUILD)/reports/grt_congestion.png

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/drt.tcl $(STAGE_CORNERS)
	DRT_SEED=$(DRT_SEED) DRT_SEED_K=$(DRT_SEED_K) $(call openroad_stage,drt,$<,$@,$(DRT_CORES))

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb flow/extract.tcl $(STAGE_COMMON)
	$(call openroad_stage,extract,$<,$@)

# The ECO runs in rounds (flow/eco_rounds.sh): each round times the latest routed database on its own extraction,
# and repairs and routes again where a figure misses, at most ECO_ROUNDS times.
ECO_ROUNDS ?= 3
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef flow/eco.tcl flow/eco_route.tcl flow/eco_rounds.sh     flow/extract.tcl $(SDC_FILE) $(STAGE_CORNERS)
	OPENROAD=$(OPENROAD) NUM_CORES=$(ROUTE_CORES) EXTRACT_CORES=$(NUM_CORES) ECO_ROUNDS=$(ECO_ROUNDS) \
	  bash flow/eco_rounds.sh $(abspath $<) $(abspath $(BUILD))/5_2_route.spef $(abspath $@) \
	  $(abspath $(BUILD))/5_3_eco.spef $(BUILD)/logs/eco.log

# The clock insertion guard judges the window on an extraction made in a session of its own; the ECO stage
# writes it beside its database.
$(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb
	@test -f $@

$(BUILD)/5_4_clock.odb: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef flow/clock_eco.tcl flow/eco_route.tcl $(SDC_FILE) $(STAGE_CORNERS)
	CLOCK_SPEF=$(abspath $(BUILD))/5_3_eco.spef $(call openroad_stage,clock_eco,$<,$@,$(ROUTE_CORES))

$(BUILD)/5_5_fill.odb: $(BUILD)/5_4_clock.odb flow/fill.tcl $(STAGE_COMMON)
	$(call openroad_stage,fill,$<,$@)

$(BUILD)/5_5_fill.spef: $(BUILD)/5_5_fill.odb flow/extract.tcl $(STAGE_COMMON)
	$(call openroad_stage,extract,$<,$@)

$(BUILD)/6_final.odb: $(BUILD)/5_5_fill.odb $(BUILD)/5_5_fill.spef flow/final.tcl $(SDC_FILE) $(STAGE_CORNERS)
	FINAL_SPEF=$(abspath $(BUILD))/5_5_fill.spef $(call openroad_stage,final,$<,$@)

# The final stage writes these beside its database.
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.lef: $(BUILD)/6_final.odb
	@test -f $@

# The SRAM has no layout in the platform, so it is streamed as an empty cell. The generated .lyt names
# the platform LEFs relative to the results folder, which fails behind the build link, so they are made absolute.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/gds_pins.py
	$(MAKE) -C $(FLOW_HOME) -f Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  do-klayout_tech do-klayout
	sed -i 's#<lef-files>[./]*/opt/#<lef-files>/opt/#g' $(ORFS_WORK)/objects/asap7/$(DESIGN_NICKNAME)/base/klayout.lyt
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ORFS_RESULTS)/6_final.def \
	  -rd in_files="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(abspath $(BUILD))/6_final_stream.gds \
	  -rd tech_file=$(ORFS_WORK)/objects/asap7/$(DESIGN_NICKNAME)/base/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/gds_pins.py $(BUILD)/6_final_stream.gds $@ >> $(BUILD)/logs/gds.log
	tail -1 $(BUILD)/logs/gds.log

CLOCK_TREE_DB ?= $(BUILD)/4_cts.odb
CLOCK_TREE_SPEF ?=
export CLOCK_TREE_SPEF
check-clock-tree: $(CLOCK_TREE_DB)
	STAGE_IN=$(abspath $<) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  -log $(BUILD)/logs/check_clock_tree.log scripts/check_clock_tree.tcl

# A bank clock pin moved onto the port net must fail the window.
.PHONY: check-clock-tree-negative
check-clock-tree-negative: $(BUILD)/4_cts.odb
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(BUILD))/early_bank.odb $(OPENROAD) -no_init -exit \
	  tests/clock/early_bank.tcl > $(BUILD)/logs/early_bank.log 2>&1
	if STAGE_IN=$(abspath $(BUILD))/early_bank.odb CLOCK_TREE_SPEF= $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  scripts/check_clock_tree.tcl > $(BUILD)/logs/negative_clock_tree.log 2>&1; then \
	  echo "check_clock_tree.tcl passed a bank clocked from the port"; exit 1; fi
	grep "FAIL insertion" $(BUILD)/logs/negative_clock_tree.log

# RESET, SCAN SHIFT AND VT CHECKS
CHECK_BUILD ?= $(BUILD)/checks
SCAN_SHIFT_DB ?= $(BUILD)/3_3_scan.odb
VT_DB ?= $(BUILD)/3_2_detail_place.odb
VT_START_DB ?= $(BUILD)/2_5_scan.odb
VT_LIMIT ?= 0.35
VT_REPORT ?= $(CHECK_BUILD)/check_vt.txt

.PHONY: check-reset-x check-scan-shift check-vt
.PHONY: check-reset-x-negative check-scan-shift-negative check-vt-negative

$(CHECK_BUILD):
	mkdir -p $@

check-reset-x: | $(CHECK_BUILD)
	bash scripts/check_reset_x.sh $(CHECK_BUILD)/reset_x

check-scan-shift: $(SCAN_SHIFT_DB) | $(CHECK_BUILD)
	bash scripts/check_scan_shift.sh $< $(CHECK_BUILD)/scan_shift

check-vt: $(VT_DB) $(VT_START_DB) | $(CHECK_BUILD)
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -python scripts/check_vt.py --odb $(VT_DB) \
	  --start $(VT_START_DB) --limit $(VT_LIMIT) --utilization $(START_UTILIZATION) \
	  --report $(VT_REPORT)

# Each of these must fail: one reset left out, one scan input moved onto another chain,
# and a Vt limit below the SLVT share of the design.
check-reset-x-negative: | $(CHECK_BUILD)
	for skip in no_core_reset no_apb_reset; do \
	  if bash scripts/check_reset_x.sh $(CHECK_BUILD)/reset_x_bad +$$skip \
	    > $(CHECK_BUILD)/negative_reset_x_$$skip.log 2>&1; then \
	    echo "check-reset-x passed with +$$skip"; exit 1; fi; \
	  grep "RESET X FAIL" $(CHECK_BUILD)/negative_reset_x_$$skip.log || exit 1; \
	done

check-scan-shift-negative: $(SCAN_SHIFT_DB) | $(CHECK_BUILD)
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(CHECK_BUILD))/bad_chain.odb $(OPENROAD) -no_init -exit \
	  tests/scan/break_chain.tcl > $(CHECK_BUILD)/break_chain.log 2>&1
	if bash scripts/check_scan_shift.sh $(CHECK_BUILD)/bad_chain.odb $(CHECK_BUILD)/scan_shift_bad \
	  > $(CHECK_BUILD)/negative_scan_shift.log 2>&1; then \
	  echo "check-scan-shift passed a broken chain"; exit 1; fi
	grep "SCAN SHIFT FAIL" $(CHECK_BUILD)/negative_scan_shift.log

check-vt-negative: $(VT_DB) $(VT_START_DB) | $(CHECK_BUILD)
	if $(MAKE) check-vt VT_LIMIT=0.10 VT_REPORT=$(CHECK_BUILD)/negative_vt.txt \
	  > $(CHECK_BUILD)/negative_vt.log 2>&1; then \
	  echo "check-vt passed a 10% SLVT limit"; exit 1; fi
	grep "CHECK VT FAIL" $(CHECK_BUILD)/negative_vt.log

# WORKLOAD POWER ESTIMATE
# The workload bench on a stage's netlist gives its switching activity, and OpenROAD's report_power reads it on
# placement estimates (or STAGE_POWER_PARASITICS: a SPEF, or global_routing), to judge a change before routing.
STAGE_POWER_DB ?= $(BUILD)/4_cts.odb
STAGE_POWER_PARASITICS ?= placement
STAGE_POWER_DIR ?= $(BUILD)/power/$(basename $(notdir $(STAGE_POWER_DB)))
.PHONY: stage-power
stage-power: $(STAGE_POWER_DB)
	SIM_CORES=$(NUM_CORES) bash scripts/workload_activity.sh $< $(STAGE_POWER_DIR)
	STAGE_IN=$(abspath $<) POWER_ACTIVITY=$(abspath $(STAGE_POWER_DIR))/workload.saif \
	  POWER_TABLE=$(abspath $(STAGE_POWER_DIR))/power.tsv POWER_PARASITICS=$(STAGE_POWER_PARASITICS) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(STAGE_POWER_DIR)/power.log scripts/stage_power.tcl
	$(OPENROAD) -python -no_init -exit scripts/power_groups.py $(STAGE_POWER_DIR)/power.tsv $< $(STAGE_POWER_DIR)/groups.txt

# IR DROP FEED POINTS
# The crossings of the block's M7 straps with the chip's assumed M8 straps, written
# into the sign-off configuration.
.PHONY: power-sources
power-sources: $(BUILD)/2_4_pdn.odb scripts/power_sources.py
	$(OPENROAD) -python -no_init -exit scripts/power_sources.py $< signoff/tadley_pfs.power.toml

# LIBERTY VIEWS AND ABUTMENT
include flow/views.mk
include flow/abutment.mk
include flow/lef_gds.mk
include flow/worst_paths.mk
include flow/clock_estimate.mk

# HAND-OFF PACKAGE
include flow/handoff.mk
include flow/rev2.mk

# SIGN-OFF
# Every level from a clean checkout to the GDS, then the sign-off run and the project's own checks on the
# final database. It runs outside CI. Every step runs even after a failure, and the target fails if any did.
# The sign-off run records its figures in runs/signoff.csv, and it runs beside the own checks.
OWN_CHECKS := check-floorplan check-placed check-vt check-reset-x check-scan-shift check-clock-tree \
  check-liberty check-abutment check-lef-gds check-negative check-vt-negative check-reset-x-negative \
  check-scan-shift-negative check-clock-tree-negative check-liberty-negative check-abutment-negative \
  check-lef-gds-negative check-handoff-negative clock-estimate-negative check-eco-recovery check-pin-access-negative \
  check-rev2-eco-negative

# The sign-off run's own folder follows the build folder, so that a second build (make second-route) keeps its own.
SIGNOFF_OUT ?= $(if $(filter build/flow,$(BUILD)),build/signoff/tadley_pfs,$(BUILD)/signoff)

# The whole sign-off: release 1.1, its IR drop in locked traffic, and revision 2 (flow/rev2.mk). Each part runs
# even after another failed.
.PHONY: signoff signoff-base signoff-locked
signoff:
	@failed=0; \
	for part in signoff-base signoff-locked signoff-rev2; do \
	  if $(MAKE) $$part; then echo "PASSED $$part"; else echo "FAILED $$part"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff of 1.1 and revision 2: $$failed parts failed"; [ $$failed -eq 0 ]

# Static IR drop at the SRAM power that the limit assumes, over the workload's locked traffic.
signoff-locked:
	$(SIGNOFF) run signoff/tadley_pfs_locked.toml -D build=$(BUILD) --only power,ir -j $(SIGNOFF_CORES) \
	  --out build/signoff/tadley_pfs_locked 2>&1 | tee $(BUILD)/logs/signoff_locked.log; \
	grep -q "^PASS  ir " $(BUILD)/logs/signoff_locked.log

signoff-base:
	@echo "HOST processor \"$$(sed -n 's/^model name[[:space:]]*:[[:space:]]*//p' /proc/cpuinfo | head -1)\", $$(nproc) cpus, $$(free -g | awk '/^Mem:/ {print $$2}') GB"
	$(MAKE) handoff-base worst-paths clock-estimate
	@failed=0; rm -f $(BUILD)/logs/signoff.rc; \
	( $(SIGNOFF) run signoff/tadley_pfs.toml -D build=$(BUILD) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) \
	  > $(BUILD)/logs/signoff.log 2>&1; \
	  echo $$? > $(BUILD)/logs/signoff.rc ) & \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check SCAN_SHIFT_DB=$(BUILD)/6_final.odb CLOCK_TREE_DB=$(BUILD)/6_final.odb \
	    CLOCK_TREE_SPEF=$(abspath $(BUILD))/6_final.spef; then echo "PASSED $$check"; \
	  else echo "FAILED $$check"; failed=$$((failed + 1)); fi; \
	done; \
	$(MAKE) fingerprints || { echo "FAILED fingerprints"; failed=$$((failed + 1)); }; \
	wait; cat $(BUILD)/logs/signoff.log; \
	[ "$$(cat $(BUILD)/logs/signoff.rc)" = 0 ] || { echo "FAILED signoff run"; failed=$$((failed + 1)); }; \
	tail -1 $(BUILD)/logs/signoff.log; echo "signoff: $$failed failed"; [ $$failed -eq 0 ]

# STAGE FINGERPRINTS
# Every stage's fingerprint line (flow/fingerprint.tcl) in stage order, with the processor of the host that made
# it, so that two runs compare stage by stage. A stage log without its line fails the target.
FINGERPRINT_STAGES := floorplan pins taps pdn scan global_place detail_place scan_stitch cts grt drt eco clock_eco fill final
.PHONY: fingerprints
fingerprints:
	@missing=0; for stage in $(FINGERPRINT_STAGES); do \
	  line=$$(grep -h "^FINGERPRINT $$stage " $(BUILD)/logs/$$stage.log 2>/dev/null | tail -1); \
	  host=$$(grep -h "^HOST processor" $(BUILD)/logs/$$stage.log 2>/dev/null | tail -1); \
	  if [ -z "$$line" ]; then echo "FINGERPRINT $$stage missing from $(BUILD)/logs/$$stage.log"; missing=$$((missing + 1)); \
	  else echo "$$line; $${host#HOST }"; fi; \
	done > $(BUILD)/reports/fingerprints.txt; \
	cat $(BUILD)/reports/fingerprints.txt; [ $$missing -eq 0 ]

# SECOND ROUTING SOLUTION
# The detailed route again from this build's global route with a seed that shuffles the router's net order, which
# gives another routed database (8 threads in place of 12, or a seed alone, gave the same one), in a folder of its
# own, carried through
# the ECO, clock, fill and final stages to the sign-off run and the own checks. The stages up to the global route are copied with their dates and content stamps and are
# up to date in the copy, so both solutions share one placement and one clock tree.
ALT_DRT_SEED ?= 1
ALT_BUILD ?= $(BUILD)_seed$(ALT_DRT_SEED)
ALT_SEEDS := 1_synth.v 2_1_outline.odb 2_2_pins.odb 2_3_taps.odb 2_4_pdn.odb 2_5_scan.odb 3_1_global_place.odb \
  3_2_detail_place.odb 3_3_scan.odb 4_cts.odb 5_1_grt.odb
ALT_SEED_LOGS := floorplan pins taps pdn scan global_place detail_place scan_stitch cts grt
.PHONY: second-route second-route-seed
second-route-seed: $(BUILD)/5_1_grt.odb
	mkdir -p $(ALT_BUILD)/logs $(ALT_BUILD)/reports $(ALT_BUILD)/stamps $(ALT_BUILD)/orfs
	cp -p $(addprefix $(BUILD)/,$(ALT_SEEDS) 5_1_grt.segments) $(ALT_BUILD)/
	cp -p $(BUILD)/stamps/* $(ALT_BUILD)/stamps/
	cp -p $(BUILD)/reports/synth_stat.txt $(BUILD)/reports/synth_cells.txt $(BUILD)/reports/grt_congestion.png $(ALT_BUILD)/reports/
	cp -p $(ALT_SEED_LOGS:%=$(BUILD)/logs/%.log) $(ALT_BUILD)/logs/
	cp -a $(ORFS_WORK)/. $(ALT_BUILD)/orfs/

second-route: second-route-seed
	$(MAKE) BUILD=$(ALT_BUILD) DRT_SEED=$(ALT_DRT_SEED) signoff-base

# ECO SCRIPT TESTS
# The DRT-1231 recovery of flow/eco_route.tcl with a stand-in router that fails once and then three times, and its
# pin access check on a changed flip-flop whose D pin has no access point (a stand-in for the router's pin access
# clears it), which must fail on that pin alone (one per-pin FAIL line, naming that pin; the error that stops the
# check repeats the words PIN ACCESS FAIL, which an earlier count of 1 took for a second pin), and which must pass in
# a second round once the flip-flop has moved (the stand-in then gives the access points back).
ECO_TEST_DB ?= $(BUILD)/5_3_eco.odb
.PHONY: check-eco-recovery check-pin-access-negative
check-eco-recovery: $(ECO_TEST_DB) | $(CHECK_BUILD)
	STAGE_IN=$(abspath $<) FAILS=1 $(OPENROAD) -no_init -exit tests/eco/route_recovery.tcl > $(CHECK_BUILD)/eco_recovery_1.log 2>&1
	grep "RECOVERY TEST PASS" $(CHECK_BUILD)/eco_recovery_1.log
	STAGE_IN=$(abspath $<) FAILS=3 $(OPENROAD) -no_init -exit tests/eco/route_recovery.tcl > $(CHECK_BUILD)/eco_recovery_3.log 2>&1
	grep "RECOVERY TEST STOPPED" $(CHECK_BUILD)/eco_recovery_3.log

# The ECO's repeated electrical repair with a stand-in repair_design that raises RSZ-0074: it must go on with the
# SDC's limits, stop with ECO FAIL under a 1 ps slew limit, and pass any other error on.
.PHONY: check-eco-repeat-repair
check-eco-repeat-repair: $(ECO_TEST_DB) | $(CHECK_BUILD)
	for case in limit over other; do \
	  STAGE_IN=$(abspath $<) CASE=$$case $(OPENROAD) -no_init -exit tests/eco/repeat_repair.tcl \
	    > $(CHECK_BUILD)/eco_repeat_$$case.log 2>&1; \
	  grep "REPEAT TEST" $(CHECK_BUILD)/eco_repeat_$$case.log; \
	  grep -q "REPEAT TEST PASS" $(CHECK_BUILD)/eco_repeat_$$case.log || exit 1; \
	done

check-pin-access-negative: $(ECO_TEST_DB) | $(CHECK_BUILD)
	if STAGE_IN=$(abspath $<) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) tests/eco/blocked_pin.tcl \
	  > $(CHECK_BUILD)/negative_pin_access.log 2>&1; then \
	  echo "the ECO's pin access check passed a pin under obstructions"; exit 1; fi
	victim=$$(sed -n 's/^BLOCKED PIN \([^ ]*\) without an access point$$/\1/p' $(CHECK_BUILD)/negative_pin_access.log); \
	failed=$$(sed -n 's/^BLOCKED PIN ACCESS FAIL \([^ :]*\)$$/\1/p' $(CHECK_BUILD)/negative_pin_access.log); \
	echo "blocked pin: $$victim; failed pins: $$failed"; \
	[ -n "$$victim" ] && [ "$$failed" = "$$victim" ]
	STAGE_IN=$(abspath $<) ROUNDS=2 $(OPENROAD) -no_init -exit -threads $(NUM_CORES) tests/eco/blocked_pin.tcl \
	  > $(CHECK_BUILD)/pin_access_move.log 2>&1
	grep "the check passed after 2 rounds" $(CHECK_BUILD)/pin_access_move.log
