# cfw_top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export DESIGN_NAME = cfw_top
export DESIGN_NICKNAME = cfw_top
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/sdc/cfw_top_flow.sdc

# The slice is a hardened block: its RTL gives the ports in synthesis, its abstract the rest.
# The SRAM views only let synthesis check the slice's hierarchy before it is cut off.
export SYNTH_BLACKBOXES = cfw_slice
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export FAST_ADDITIONAL_LIBS = $(SRAM_LIBS)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/cfw_slice/results
ifeq ($(SLICE_ABSTRACT),1)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/cfw_slice.lef
ADDITIONAL_LIBS += $(SLICE_VIEWS)/cfw_slice_slow.lib
FAST_ADDITIONAL_LIBS += $(SLICE_VIEWS)/cfw_slice_fast.lib
endif

# The routed slice's layout goes into the top's GDS
SLICE_GDS ?= $(PROJECT_DIR)/build/flow/cfw_slice/results/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# Floorplan: outline, slices and pins by script
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cfw_top/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cfw_top/slices.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/short_rows.tcl
export PDN_TCL = $(FLOW_DIR)/cfw_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cfw_top/pdn_strip.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# M8 and M9 mesh under the bumps, joined to M5 straps in the top's rows and on the slices, and one
# strap pair in two under the slices
export MESH_WIDTH = 1.6
export MESH_PITCH = 12.8
export STRIP_STRAP_STEP = 2

# Floorplan drops the synthesis buffers, and placement repairs setup on the slices' views from
# their clock tree stage
export REMOVE_ABC_BUFFERS = 1

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cfw_top/sample_stages.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cfw_top/test_trees.tcl
export PLACE_DENSITY = 0.50
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl

# Top signals on M1 to M7, which leaves M6 and M7 over the slices
export MAX_ROUTING_LAYER = M7

# Pins: M5 on the north and south edges, M4 on the west and east
export PIN_LAYER = M5
export SIDE_PIN_LAYER = M4
export PIN_PITCH = 0.096
export PIN_LENGTH = 0.192
export PIN_MARGIN = 1.0
