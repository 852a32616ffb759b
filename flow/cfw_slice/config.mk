# cfw_slice flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export DESIGN_NAME = cfw_slice
export DESIGN_NICKNAME = cfw_slice
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/sdc/cfw_slice_flow.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_ADDITIONAL_LIBS = $(ADDITIONAL_LIBS)

# Floorplan: outline and macros by script, pins by side and order
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cfw_slice/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/cfw_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cfw_slice/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/short_rows.tcl
export PDN_TCL = $(FLOW_DIR)/cfw_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cfw_slice/pdn_pins.tcl

# Pins on M5 tracks at the north and south edges, clear of the M5 straps
export PIN_LAYER = M5
export PIN_PITCH = 0.096
export PIN_LENGTH = 0.192
export PIN_MARGIN = 1.0
export PIN_SPANS = north {0.15 0.85} south {0.0 1.0}

# M5 straps, which are also the supply pins
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 2.7
export STRAP_CLEARANCE = 0.1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PLACE_DENSITY = 0.62
# One site either side in global placement and in legalisation: the first pass's detailed route
# failed mostly on M2 end-of-line and M3 spacing rules between neighbouring cells' pins. Two sites
# in global placement lengthened the wires by 14% and left setup at -89 ps after placement.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl
# Repair slew and load to 20% inside their limits: signoff-04 read 281 pins over the slew limit at SS
# on the routed slice (worst 0.530 ns against 0.32) that placement's estimates had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Repair setup after the tree to 40 ps: signoff-04 read the routed slice 66 ps worse than the tree
# stage's placement parasitics on paths into clock gate enables (-66 ps) and the egress unit (-51 ps).
export SETUP_SLACK_MARGIN = 40

# Clock tree: delay ring_clk at its port to the core clock's mean arrival, for shift
export RING_CLOCK_BALANCE = 1
# Move sinks over 30 um from their leaf buffer to a leaf of the same depth within 40 um and half
# the distance: the tree left ring_clk sinks 118 and 125 um from their buffer, and signoff-05 read
# 63.4 ps of clock slew at TT on ring node clock pins against 60 ps
export CLOCK_SINK_REHOME = 1

# Slice signals stay on M1 to M5
export MAX_ROUTING_LAYER = M5
