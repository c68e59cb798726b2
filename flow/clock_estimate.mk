# CLOCK TREE ESTIMATE AGAINST EXTRACTION
# The nominal SS arrival of clk at the trunk buffers, the clock gates, the leaf buffers, the registers and
# the bank clock pins, on the tree stage's placement estimate and on the final extraction, level by level.
CLOCK_ESTIMATE_DIR ?= $(BUILD)/reports/clock_estimate
CLOCK_ESTIMATE_REPORT ?= $(BUILD)/reports/clock_estimate.txt

.PHONY: clock-estimate clock-estimate-negative
clock-estimate: $(CLOCK_ESTIMATE_REPORT)

$(CLOCK_ESTIMATE_DIR)/estimate.txt: $(BUILD)/4_cts.odb $(SDC_FILE) flow/load_corners.tcl scripts/clock_arrivals.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$(abspath $<) ARRIVALS_SPEF= ARRIVALS_OUT=$(abspath $@) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(dir $@)estimate.log scripts/clock_arrivals.tcl

$(CLOCK_ESTIMATE_DIR)/extracted.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FILE) flow/load_corners.tcl \
    scripts/clock_arrivals.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$(abspath $<) ARRIVALS_SPEF=$(abspath $(BUILD))/6_final.spef ARRIVALS_OUT=$(abspath $@) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(dir $@)extracted.log scripts/clock_arrivals.tcl

$(CLOCK_ESTIMATE_REPORT): $(CLOCK_ESTIMATE_DIR)/estimate.txt $(CLOCK_ESTIMATE_DIR)/extracted.txt \
    scripts/compare_clock_arrivals.py
	$(PYTHON) scripts/compare_clock_arrivals.py $(CLOCK_ESTIMATE_DIR)/estimate.txt \
	  $(CLOCK_ESTIMATE_DIR)/extracted.txt > $@.new
	mv $@.new $@
	cat $@

# The comparison must fail on a table with an unparsed line and on one that lacks a level.
clock-estimate-negative: $(CLOCK_ESTIMATE_DIR)/estimate.txt $(CLOCK_ESTIMATE_DIR)/extracted.txt
	sed '2s/^\(\S*\) \(\S*\) .*/\1 \2 late/' $(CLOCK_ESTIMATE_DIR)/extracted.txt > $(CLOCK_ESTIMATE_DIR)/bad_line.txt
	if $(PYTHON) scripts/compare_clock_arrivals.py $(CLOCK_ESTIMATE_DIR)/estimate.txt \
	  $(CLOCK_ESTIMATE_DIR)/bad_line.txt > $(CLOCK_ESTIMATE_DIR)/bad_line.log 2>&1; then \
	  echo "compare_clock_arrivals passed an unparsed line"; exit 1; fi
	grep "CLOCK ESTIMATE FAIL" $(CLOCK_ESTIMATE_DIR)/bad_line.log
	grep -v '^gate ' $(CLOCK_ESTIMATE_DIR)/extracted.txt > $(CLOCK_ESTIMATE_DIR)/no_gate.txt
	if $(PYTHON) scripts/compare_clock_arrivals.py $(CLOCK_ESTIMATE_DIR)/estimate.txt \
	  $(CLOCK_ESTIMATE_DIR)/no_gate.txt > $(CLOCK_ESTIMATE_DIR)/no_gate.log 2>&1; then \
	  echo "compare_clock_arrivals passed a table without gates"; exit 1; fi
	grep "CLOCK ESTIMATE FAIL level gate" $(CLOCK_ESTIMATE_DIR)/no_gate.log
