# WORST PATHS
# Excerpts of the five worst setup paths at SS and the five worst hold paths at FF in func, on the final
# database and its extraction.
WORST_PATHS_DB ?= $(BUILD)/6_final.odb
WORST_PATHS_SPEF ?= $(BUILD)/6_final.spef
WORST_PATHS_REPORT ?= $(BUILD)/reports/worst_paths.txt

.PHONY: worst-paths
worst-paths: $(WORST_PATHS_REPORT)

$(WORST_PATHS_REPORT): $(WORST_PATHS_DB) $(WORST_PATHS_SPEF) $(SDC_FILE) flow/load_corners.tcl scripts/worst_paths.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$(abspath $(WORST_PATHS_DB)) WORST_PATHS_SPEF=$(abspath $(WORST_PATHS_SPEF)) WORST_PATHS_REPORT=$(abspath $@) \
	  $(OPENROAD) -no_init -exit -threads 2 -log $(basename $@).log scripts/worst_paths.tcl
