# HAND-OFF PACKAGE
# Everything is taken from the final database and the files the final stage writes beside it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_BANK_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STA ?= sta

HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/tadley_pfs_%.sdc)
HANDOFF_FILES := $(HANDOFF)/tadley_pfs.gds $(HANDOFF)/tadley_pfs.lef $(HANDOFF)/tadley_pfs.v \
  $(HANDOFF)/tadley_pfs.pg.v $(HANDOFF)/tadley_pfs_nominal.spef $(HANDOFF_SDCS)

.PHONY: handoff handoff-base check-handoff check-handoff-negative

$(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_WORK)/negative:
	mkdir -p $@

# The Liberty views are whatever the views target writes, one or more files per corner. Files of an earlier
# package that are no longer part of it are removed.
handoff-base: views check-handoff
	rm -f $(HANDOFF)/*.lib
	cp $(or $(VIEWS_LIBS),$(VIEWS_DIR)/tadley_pfs_*.lib) $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  ls $(HANDOFF)/tadley_pfs_$${corner}*.lib > /dev/null || { echo "no Liberty view at $$corner"; exit 1; }; \
	done
	cd $(HANDOFF) && for file in *; do \
	  case " $(notdir $(HANDOFF_FILES)) SHA256SUMS " in *" $$file "*) ;; *) [[ $$file == *.lib ]] || rm -v $$file ;; esac; \
	done
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) tadley_pfs_*.lib > SHA256SUMS
	ls -l $(HANDOFF)

# LAYOUT AND NETLISTS
$(BUILD)/6_final.pg.v: $(BUILD)/6_final.odb
	@test -f $@

$(HANDOFF)/tadley_pfs.gds: $(BUILD)/6_final.gds $(HANDOFF_BANK_LEF) scripts/handoff_gds.py | $(HANDOFF)
	$(PYTHON) scripts/handoff_gds.py $< $(HANDOFF_BANK_LEF) $@

$(HANDOFF)/tadley_pfs.lef: $(BUILD)/6_final.lef | $(HANDOFF)
	cp $< $@

$(HANDOFF)/tadley_pfs.v: $(BUILD)/6_final.v | $(HANDOFF)
	cp $< $@

$(HANDOFF)/tadley_pfs.pg.v: $(BUILD)/6_final.pg.v | $(HANDOFF)
	cp $< $@

# PARASITICS
# The kit has one OpenRCX model, so the final extraction is the only SPEF and serves SS, TT and FF alike.
$(HANDOFF)/tadley_pfs_nominal.spef: $(BUILD)/6_final.spef | $(HANDOFF)
	cp $< $@

# CONSTRAINTS
# Each mode's SDC is read on the final database, and its reference pins are written in by name. The constraints
# as the tool read them and the slacks at each corner are kept for the check.
$(HANDOFF)/tadley_pfs_%.sdc $(HANDOFF_WORK)/%.reference.sdc $(HANDOFF_WORK)/%.figures: constraints/tadley_pfs_%.sdc \
    $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/handoff_sdc.tcl | $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_MODE=$* HANDOFF_SOURCE=$< HANDOFF_DB=$(abspath $(BUILD))/6_final.odb \
	  HANDOFF_SPEF=$(abspath $(BUILD))/6_final.spef HANDOFF_SDC=$(abspath $(HANDOFF))/tadley_pfs_$*.sdc \
	  HANDOFF_REFERENCE=$(abspath $(HANDOFF_WORK))/$*.reference.sdc HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK))/$*.figures \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(HANDOFF_WORK)/sdc_$*.log scripts/handoff_sdc.tcl

# CHECK
# Plain sta reads the hand-off netlist, SPEF and SDC of a mode. The SDC must come out as the project SDC did on
# the final database, and every corner's slack must match it. Arguments: mode, SDC, output name, and a SPEF
# other than the hand-off one.
define handoff_check
	HANDOFF_MODE=$(1) HANDOFF_SDC=$(abspath $(2)) HANDOFF_NETLIST=$(abspath $(HANDOFF))/tadley_pfs.v \
	  HANDOFF_SPEF=$(abspath $(or $(4),$(HANDOFF)/tadley_pfs_nominal.spef)) HANDOFF_CANONICAL=$(abspath $(3)).sdc \
	  HANDOFF_REFERENCE=$(abspath $(HANDOFF_WORK))/$(1).reference.sdc HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK))/$(1).figures \
	  $(STA) -no_init -exit scripts/handoff_check.tcl > $(3).log 2>&1
endef

check-handoff: $(HANDOFF_FILES) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%.reference.sdc) scripts/handoff_check.tcl
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_check,$$mode,$(HANDOFF)/tadley_pfs_$$mode.sdc,$(HANDOFF_WORK)/check_$$mode) || failed=1; \
	  grep "^HANDOFF" $(HANDOFF_WORK)/check_$$mode.log || tail -5 $(HANDOFF_WORK)/check_$$mode.log; \
	done; \
	[ $$failed -eq 0 ]

# Each must fail: the func SDC with the sample input delay moved from 450 to 400 ps, the project SDC itself,
# which sources /opt/signoff/sdc.tcl, and a SPEF without its first net.
check-handoff-negative: $(HANDOFF_FILES) $(HANDOFF_WORK)/func.reference.sdc scripts/handoff_check.tcl | $(HANDOFF_WORK)/negative
	sed 's/-max 450 \[get_ports {smp_in_valid/-max 400 [get_ports {smp_in_valid/' $(HANDOFF)/tadley_pfs_func.sdc \
	  > $(HANDOFF_WORK)/negative/input_delay.sdc
	grep -q -- '-max 400 \[get_ports {smp_in_valid' $(HANDOFF_WORK)/negative/input_delay.sdc
	if $(call handoff_check,func,$(HANDOFF_WORK)/negative/input_delay.sdc,$(HANDOFF_WORK)/negative/input_delay_check); then \
	  echo "check-handoff passed a changed input delay"; exit 1; fi
	grep "HANDOFF func FAIL: 513 constraint lines differ" $(HANDOFF_WORK)/negative/input_delay_check.log
	if $(call handoff_check,func,constraints/tadley_pfs_func.sdc,$(HANDOFF_WORK)/negative/project_sdc_check); then \
	  echo "check-handoff passed an SDC that sources /opt/signoff/sdc.tcl"; exit 1; fi
	grep "HANDOFF func FAIL: .* is not standalone, it holds 'source'" $(HANDOFF_WORK)/negative/project_sdc_check.log
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF)/tadley_pfs_nominal.spef > $(HANDOFF_WORK)/negative/missing_net.spef
	if $(call handoff_check,func,$(HANDOFF)/tadley_pfs_func.sdc,$(HANDOFF_WORK)/negative/missing_net_check,\
	  $(HANDOFF_WORK)/negative/missing_net.spef); then \
	  echo "check-handoff passed a SPEF without one net"; exit 1; fi
	grep -A2 "HANDOFF func FAIL: the netlist and SPEF time differently" $(HANDOFF_WORK)/negative/missing_net_check.log
