export DESIGN_NAME     = tadley_pfs
export DESIGN_NICKNAME = tadley_pfs
export PLATFORM        = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SOURCES
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE       = $(PROJECT_DIR)/constraints/tadley_pfs_func.sdc
export HYPOTHESES    ?= 32

# BANK MACRO
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_SCRIPT        = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export CORNER              = WC
# LVT is named first, so flops and clock buffers are LVT. ABC takes SLVT only where it needs the speed.
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 4
export SYNTH_DONT_USE      = DFFHQx4_ASAP7_75t_*

# FLOORPLAN
export START_UTILIZATION   = 0.48
export DIE_ASPECT          = 2.0
export DIE_AREA_MAX        = 20500
export CORE_MARGIN_Y       = 2.16
export CORE_MARGIN_X_MIN   = 1.9
# The outline frozen at RTL freeze, kept by later releases so that copies still abut at the same pitch.
export DIE_WIDTH           = 100.980
export CORE_WIDTH          = 96.984
export MACRO_WEST_ORIENT   = R0
export MACRO_EAST_ORIENT   = MY
export MACRO_PIN_HALO      = 4.0
export MACRO_BACK_HALO     = 1.0
export MACRO_BLOCK_X       = 0.5

# PINS
export PIN_LAYERS_WEST_EAST = M4 M6
export PIN_LAYER_NORTH_SOUTH = M5

# POWER
export TOP_SUPPLY_LAYER    = M7

# PLACEMENT
export NUM_CORES          ?= 4
export PLACE_DENSITY       = 0.60
export TAP_DISTANCE        = 25
export ROUTING_LAYERS      = M1 M7

# SCAN
# The reset synchronizers stay off the chains. Their flops have an asynchronous reset and no scan twin.
export NON_SCAN_FLOPS      = u_core_reset.* u_apb_reset.* rst_n_sync* presetn_sync*
