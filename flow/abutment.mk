# ABUTMENT CHECK
# Two copies of the final GDS are stacked north to south. Every cascade pin must meet its partner in
# its pin shape and in drawn metal, nothing else may reach the shared edge, and the DRC deck must find
# no marker in the pair that two single copies do not already have.
ABUTMENT_BUILD ?= $(BUILD)/abutment

# The check reads the hand-off GDS as a plain file, the copy that `make handoff` writes.
ABUTMENT_GDS ?= $(BUILD)/handoff/tadley_pfs.gds
ABUTMENT_DEF ?= $(BUILD)/6_final.def
ABUTMENT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
ABUTMENT_DRC_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
ABUTMENT_THREADS ?= 2
# The deck runs on a band of 6 um either side of the shared edge, since one full copy takes well over an
# hour. That is the 5 um window plus 1 um, the longest reach of any rule between two shapes apart from
# latch-up, which a second copy can only satisfy. Set 0 for the full pair.
ABUTMENT_DRC_CLIP ?= 6
ABUTMENT_DRC_TIMEOUT ?= 7200
ABUTMENT_EDGE_WINDOW ?= 5

ABUTMENT_ARGS = --def $(ABUTMENT_DEF) --tech $(ABUTMENT_TECH) --deck $(ABUTMENT_DRC_DECK) \
  --threads $(ABUTMENT_THREADS) --drc-timeout $(ABUTMENT_DRC_TIMEOUT) --edge-window $(ABUTMENT_EDGE_WINDOW)

.PHONY: check-abutment check-abutment-negative

check-abutment: $(ABUTMENT_GDS)
	$(PYTHON) scripts/check_abutment.py --gds $(ABUTMENT_GDS) $(ABUTMENT_ARGS) \
	  --drc-clip $(ABUTMENT_DRC_CLIP) --out $(ABUTMENT_BUILD)

# Three pairs must fail: the upper copy one pin step to the east, the upper copy 1 nm too high, and
# M1 shapes that come within 10 nm of each other across the shared edge.
check-abutment-negative: $(ABUTMENT_GDS)
	PYTHON=$(PYTHON) bash tests/abutment/run_negative.sh $(ABUTMENT_BUILD)/negative $(ABUTMENT_GDS) $(ABUTMENT_ARGS)
