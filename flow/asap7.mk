# ASAP7 settings shared by the slice and the top

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
include $(FLOW_DIR)/die.mk

# Synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 853
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Keep every module, so that area and paths read by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Repair at both corners, macros' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_ADDITIONAL_LIBS)

# Floorplan
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TIE_SEPARATION = 5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Settings of the clock tree and later stages
include $(FLOW_DIR)/pnr.mk
