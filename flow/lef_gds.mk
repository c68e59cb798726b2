# LEF AGAINST GDS
# The hand-off LEF must match the hand-off GDS: SIZE against the DIEAREA outline, and every pin shape
# on the pin datatype and on drawn metal of its own net, with nets extracted from the GDS.
LEF_GDS_LEF ?= $(BUILD)/handoff/tadley_pfs.lef
LEF_GDS_GDS ?= $(BUILD)/handoff/tadley_pfs.gds
LEF_GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
LEF_GDS_BUILD ?= $(BUILD)/lef_gds
LEF_GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
LEF_GDS_THREADS ?= 2

# apb_paddr[0] moved 0.64 um north lands on the M6 pin of rsm_slip_req, so only the net check can catch it.
LEF_GDS_MOVED_PIN ?= apb_paddr[0]
LEF_GDS_MOVE ?= --dx 0 --dy 0.64

.PHONY: check-lef-gds check-lef-gds-negative

$(LEF_GDS_BUILD):
	mkdir -p $@

check-lef-gds: $(LEF_GDS_LEF) $(LEF_GDS_GDS) | $(LEF_GDS_BUILD)
	$(LEF_GDS_PYTHON) scripts/check_lef_gds.py --lef $(LEF_GDS_LEF) --gds $(LEF_GDS_GDS) --tech $(LEF_GDS_TECH) \
	  --threads $(LEF_GDS_THREADS) --report $(LEF_GDS_BUILD)/check_lef_gds.txt

check-lef-gds-negative: $(LEF_GDS_LEF) $(LEF_GDS_GDS) | $(LEF_GDS_BUILD)
	$(LEF_GDS_PYTHON) tests/lef_gds/move_pin.py $(LEF_GDS_LEF) $(LEF_GDS_BUILD)/moved_pin.lef \
	  --pin '$(LEF_GDS_MOVED_PIN)' $(LEF_GDS_MOVE)
	if $(LEF_GDS_PYTHON) scripts/check_lef_gds.py --lef $(LEF_GDS_BUILD)/moved_pin.lef --gds $(LEF_GDS_GDS) \
	  --tech $(LEF_GDS_TECH) --threads $(LEF_GDS_THREADS) --report $(LEF_GDS_BUILD)/negative_moved_pin.txt \
	  > $(LEF_GDS_BUILD)/negative_moved_pin.log 2>&1; then \
	  echo "check_lef_gds.py passed a LEF with $(LEF_GDS_MOVED_PIN) moved"; exit 1; fi
	grep "FAIL nets: 1 error$$" $(LEF_GDS_BUILD)/negative_moved_pin.log
	grep -F '  $(LEF_GDS_MOVED_PIN): ' $(LEF_GDS_BUILD)/negative_moved_pin.log
	grep "CHECK LEF GDS FAIL" $(LEF_GDS_BUILD)/negative_moved_pin.log
