# Peony-CFW physical flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := views

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
BUILD := build/flow
STAMPS := $(BUILD)/stamps

# DFFHQx4 has no scan twin, and the platform's own list is replaced by a command-line value only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

RTL := $(sort $(wildcard rtl/*.v))
# The slice's own units; the top's units join only the top's synthesis
TOP_UNITS := cfw_top cfw_sample_stage cfw_skid_buffer cfw_ul_bus cfw_dl_bus cfw_tod cfw_top_regs cfw_ring_ctrl cfw_tap cfw_mbist_ctrl
SLICE_RTL := $(filter-out $(patsubst %,rtl/%.v,$(TOP_UNITS)),$(RTL))
TOP_RTL := $(RTL)
MODES := func shift capture mbist
include flow/route.mk
include flow/cfw_top/route.mk
include flow/cfw_top/cts.mk
include flow/drt.mk
# Repair on the routed database with extracted parasitics, ahead of the filler cells: setup and hold
# under the flow's constraints, then hold in shift, where the core and ring clocks come in phase.
# The first session reads the router's own database (5_2_drt.odb, kept by the route stage) and
# leaves its changes unrouted, so the second times their nets without wires and routes both
# sessions' changes in one detailed route. Each writes 5_2_route.odb, so that the stage can run
# again. ECO=local runs a sizing session under the flow's constraints ahead of the scan scope: setup
# by resizing and swaps alone and hold by buffers that keep the setup margin, left unrouted for the
# scan session's route. ECO=0 leaves repair out. At the slice a touch-up stage follows (eco_touch_stage).
ECO ?= local
ifeq ($(filter local 0,$(ECO)),)
  $(error ECO must be local or 0)
endif
# Hold repair's margin, the setup margin that it keeps, and for the shift session each clock's
# functional period and setup uncertainty (ps), which guard functional setup there
ECO_HOLD_MARGIN := 10
ECO_SETUP_MARGIN := 20
ECO_GUARD_cfw_slice := core_clk 853.333 25.6 ring_clk 4000 120
ECO_GUARD_cfw_top := core_clk 853.333 25.6 ring_clk 4000 120 tck 10000 300
# The scan scope's hold margin at scan data inputs, which the sizing scope also gives every hold
# endpoint, and the setup margin to which the sizing scope resizes, against the wires that its
# route then changes and against sign-off's own extraction. At 10 ps, eco-11's sizing left the
# slice's worst path at +11.66 ps; its route then took that path to -13.66 ps, and sign-off read
# -9.2 ps on 29 paths from mac_tx_tready that the flow's extraction saw above zero (signoff-16).
ECO_SCAN_HOLD_MARGIN := 3
ECO_SIZING_MARGIN := 40
# The buffer that delays a clock gate's clock input in the sizing session, the tree stage's delay buffer
ECO_SKEW_BUFFER := BUFx4f_ASAP7_75t_L
# The sizing session's cap on hold buffers, in percent of the instances. The top's routed clock
# trees part further from their estimate than the slice's, and at 1% its hold repair stopped at
# 554 buffers with 464 endpoints still short (top-34).
ECO_HOLD_BUFFER_PERCENT_cfw_slice := 1
ECO_HOLD_BUFFER_PERCENT_cfw_top := 5
ECO_SETTINGS = $(ECO) $(ECO_SCAN_HOLD_MARGIN) $(ECO_SIZING_MARGIN) $(ECO_SKEW_BUFFER) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_GUARD_$(1)) $(ECO_HOLD_BUFFER_PERCENT_$(1))
define eco_timing
	$(call orfs,$(1),$(2)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_eco_$(4)_timing ECO_NAME=$(4) \
	  ECO_DB=$(5) ECO_LABEL='$(6)' ECO_SDC=$(CURDIR)/sdc/$(1)_$(7).sdc ECO_SETUP=$(8) > /dev/null
	@grep -h -A3 '^eco [a-z_]*: \(before\|after\)' $(BUILD)/$(1)/logs/5_eco_$(4)_timing.log
endef
define eco_repair
	$(call orfs,$(1),$(2)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_eco_$(4) ECO_NAME=$(4) \
	  ECO_IN=$(5) ECO_SDC=$(CURDIR)/sdc/$(1)_$(4).sdc ECO_SETUP=$(6) ECO_ROUTE=$(7) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SCAN_HOLD_MARGIN=$(ECO_SCAN_HOLD_MARGIN) ECO_SIZING_MARGIN=$(ECO_SIZING_MARGIN) ECO_SKEW_BUFFER=$(ECO_SKEW_BUFFER) ECO_SCOPE=$(8) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_GUARD='$(ECO_GUARD_$(1))' \
	  ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT_$(1)) \
	  $(if $(filter 1,$(7)),$(DRT_VARS)) > /dev/null
	@grep -h '^eco $(4):' $(BUILD)/$(1)/logs/5_eco_$(4).log
endef
define eco_local_stage
	@test -f $(BUILD)/$(1)/results/5_2_drt.odb || { echo "eco: $(BUILD)/$(1)/results/5_2_drt.odb missing, route again"; exit 1; }
	$(call eco_timing,$(1),$(2),$(3),flow,5_2_drt.odb,before repair,flow,1)
	$(call eco_repair,$(1),$(2),$(3),flow,5_2_drt.odb,1,0,sizing)
	$(call eco_timing,$(1),$(2),$(3),shift,5_2_route.odb,before repair,shift,0)
	$(call eco_repair,$(1),$(2),$(3),shift,5_2_route.odb,0,1,scan)
	$(call eco_timing,$(1),$(2),$(3),flow_after,5_2_route.odb,after repair,flow,1)
	$(call eco_timing,$(1),$(2),$(3),shift_after,5_2_route.odb,after repair,shift,0)
endef
# The slice's touch-up after the repair stage, a stage of its own so that it can run again without
# the repair stage: setup under the flow's constraints by resizing and swaps alone, to
# ECO_TOUCH_MARGIN, on the wires extracted after the scan session's route, with every net that it
# changes estimated by placement (flow/eco_touch_rc.tcl) rather than timed without its wire; hold
# only where it is below zero; its changes routed around the existing wires. On eco-12's routed
# slice six endpoints stood under 20 ps, and a trial of this session cleared them with one resize
# and four pin swaps.
ECO_TOUCH_MARGIN := 20
define eco_touch_stage
	$(call eco_timing,$(1),$(2),$(3),touch,5_2_route.odb,before the touch-up,flow,1)
	$(call orfs,$(1),$(2)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_eco_touch ECO_NAME=touch \
	  ECO_IN=5_2_route.odb ECO_SDC=$(CURDIR)/sdc/$(1)_flow.sdc ECO_SETUP=1 ECO_ROUTE=1 ECO_SCOPE=sizing \
	  LAYER_PARASITICS_FILE=$(CURDIR)/flow/eco_touch_rc.tcl ECO_SIZING_MARGIN=$(ECO_TOUCH_MARGIN) ECO_SCAN_HOLD_MARGIN=0 \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SKEW_BUFFER=$(ECO_SKEW_BUFFER) \
	  ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT_$(1)) $(DRT_VARS) > /dev/null
	@grep -h '^eco touch:' $(BUILD)/$(1)/logs/5_eco_touch.log
	$(call eco_timing,$(1),$(2),$(3),flow_touched,5_2_route.odb,after the touch-up,flow,1)
	$(call eco_timing,$(1),$(2),$(3),shift_touched,5_2_route.odb,after the touch-up,shift,0)
endef
# The top's form of the local stage: both sessions leave their changes unrouted, and every signal
# net is then routed again on its guides. Its sizing session estimates every net by placement under
# the extracted wires, as the slice's touch-up does, so that the nets that it changes are not timed
# without wires.
define eco_top_stage
	@test -f $(BUILD)/$(1)/results/5_2_drt.odb || { echo "eco: $(BUILD)/$(1)/results/5_2_drt.odb missing, route again"; exit 1; }
	$(call eco_timing,$(1),$(2),$(3),flow,5_2_drt.odb,before repair,flow,1)
	$(call eco_repair,$(1),$(2),$(3) LAYER_PARASITICS_FILE=$(CURDIR)/flow/eco_touch_rc.tcl,flow,5_2_drt.odb,1,0,sizing)
	$(call eco_timing,$(1),$(2),$(3),shift,5_2_route.odb,before repair,shift,0)
	$(call eco_repair,$(1),$(2),$(3),shift,5_2_route.odb,0,0,scan)
	$(call orfs,$(1),$(2)) $(3) $(DRT_VARS) run RUN_SCRIPT=$(CURDIR)/flow/cfw_top/eco_reroute.tcl RUN_LOG_NAME_STEM=5_eco_reroute > /dev/null
	@grep -h '^eco reroute:' $(BUILD)/$(1)/logs/5_eco_reroute.log
	$(call eco_timing,$(1),$(2),$(3),flow_after,5_2_route.odb,after repair,flow,1)
	$(call eco_timing,$(1),$(2),$(3),shift_after,5_2_route.odb,after repair,shift,0)
endef

# Keep net names apart from cell names in the routed database, ahead of the repair and the filler cells
define net_names
	$(call orfs,$(1),$(2)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/net_names.tcl RUN_LOG_NAME_STEM=5_net_names > /dev/null
	@grep -h '^net names:' $(BUILD)/$(1)/logs/5_net_names.log
endef
# The same after the repair stage, whose new buffers take cell and net names from one counter, so
# that a net can get a cell's name (top-36). The script reads and writes fixed names in RESULTS_DIR,
# so it works here on a copy of the repair stage's result in a folder of its own.
define net_names_after
	rm -rf $(BUILD)/$(1)/rename && mkdir -p $(BUILD)/$(1)/rename
	cp $(BUILD)/$(1)/results/5_2_route.odb $(BUILD)/$(1)/rename/5_2_drt.odb
	$(call orfs,$(1),$(2)) $(3) RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/rename run RUN_SCRIPT=$(CURDIR)/flow/net_names.tcl \
	  RUN_LOG_NAME_STEM=5_net_names_after > /dev/null
	@grep -h '^net names:' $(BUILD)/$(1)/logs/5_net_names_after.log
	mv $(BUILD)/$(1)/rename/5_2_route.odb $(BUILD)/$(1)/results/5_2_route.odb
	rm -rf $(BUILD)/$(1)/rename
endef

SLICE := $(BUILD)/cfw_slice
TOP := $(BUILD)/cfw_top

# ORFS for one level, with its own folders and a fixed thread count
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  VERILOG_FILES='$(abspath $(2))' \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# Write a stage's input hash, touching the file only when the hash changes. Each make writes its own
# scratch file and renames it, so that makes running side by side never read a partial hash.
define hash
	@mkdir -p $(STAMPS)
	@new=$(STAMPS)/$(1).new.$$$$; { sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum > $$new; \
	  if cmp -s $$new $(STAMPS)/$(1).hash; then rm $$new; \
	  else mv $$new $(STAMPS)/$(1).hash; echo "stage $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- slice

$(STAMPS)/slice-synth.hash: FORCE
	$(call hash,slice-synth,$(SLICE_RTL) flow/asap7.mk flow/cfw_slice/config.mk,$(DONT_USE))

$(STAMPS)/slice-floorplan.hash: $(STAMPS)/slice-synth.hash FORCE
	$(call hash,slice-floorplan,$< flow/die.mk sdc/cfw_slice_flow.sdc sdc/cfw_slice_func.sdc flow/cfw_slice/outline.tcl \
	  flow/cfw_slice/pins.tcl flow/cfw_slice/macros.tcl flow/cfw_slice/pdn.tcl flow/cfw_slice/pdn_pins.tcl flow/cfw_slice/sides.tcl flow/ports.tcl \
	  flow/hierarchy.tcl flow/scan_flops.tcl flow/short_rows.tcl)

$(STAMPS)/slice-place.hash: $(STAMPS)/slice-floorplan.hash FORCE
	$(call hash,slice-place,$< flow/scan_chains.tcl flow/place_repair.tcl flow/place_finish.tcl)

$(STAMPS)/slice-cts.hash: $(STAMPS)/slice-place.hash FORCE
	$(call hash,slice-cts,$< flow/pnr.mk flow/cts_wires.tcl flow/cts_repair.tcl flow/clock_sinks.tcl flow/hold_steps.tcl flow/mode_hold.tcl sdc/cfw_slice_shift.sdc)

$(STAMPS)/slice-check.hash: $(STAMPS)/slice-place.hash FORCE
	$(call hash,slice-check,$< flow/check_flow.tcl $(foreach m,$(MODES),sdc/cfw_slice_$(m).sdc))

$(SLICE)/results/1_synth.odb: $(STAMPS)/slice-synth.hash
	rm -rf $(SLICE)/results/1_* $(SLICE)/objects/clock_period.txt
	$(call orfs,cfw_slice,$(SLICE_RTL)) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE)/results/2_floorplan.odb: $(STAMPS)/slice-floorplan.hash | $(SLICE)/results/1_synth.odb
	cp sdc/cfw_slice_flow.sdc $(SLICE)/results/1_synth.sdc
	$(call orfs,cfw_slice,$(SLICE_RTL)) do-floorplan

$(SLICE)/results/3_place.odb: $(STAMPS)/slice-place.hash | $(SLICE)/results/2_floorplan.odb
	$(call orfs,cfw_slice,$(SLICE_RTL)) do-place

$(SLICE)/logs/3_check.done: $(STAMPS)/slice-check.hash | $(SLICE)/results/3_place.odb
	$(call flow_check,cfw_slice,$(SLICE_RTL))
	@touch $@

.PHONY: slice-synth slice-floorplan slice-place
slice-synth: $(SLICE)/results/1_synth.odb
slice-floorplan: $(SLICE)/results/2_floorplan.odb
slice-place: $(SLICE)/results/3_place.odb $(SLICE)/logs/3_check.done

# Stop on unconstrained endpoints, constraints that match nothing, illegal macros and open supplies,
# each mode in a session of its own
define flow_check
	@for mode in $(MODES); do \
	  $(call orfs,$(1),$(2)) NUM_CORES=2 $(3) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_ODB=$(CURDIR)/$(BUILD)/$(1)/results/3_place.odb CHECK_SDC=$(CURDIR)/sdc/$(1)_$$mode.sdc CHECK_MODE=$$mode \
	    > /dev/null 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h '^check:' $(foreach m,$(MODES),$(BUILD)/$(1)/logs/3_check_$(m).log); exit $$failed
endef

# The clock tree stage repairs under the flow's constraints, then hold again in shift, where the
# core and ring clocks come in phase
$(SLICE)/results/4_cts.odb: $(STAMPS)/slice-cts.hash | $(SLICE)/results/3_place.odb
	$(call orfs,cfw_slice,$(SLICE_RTL)) do-cts
	$(call orfs,cfw_slice,$(SLICE_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/mode_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  MODE_SDC=$(CURDIR)/sdc/cfw_slice_shift.sdc > /dev/null || { rm -f $@; exit 1; }
	@grep -A1 '^shift hold:' $(SLICE)/logs/4_2_shift_hold.log

.PHONY: slice-cts
slice-cts: $(SLICE)/results/4_cts.odb

$(STAMPS)/slice-grt.hash: $(STAMPS)/slice-cts.hash FORCE
	$(call hash,slice-grt,$< flow/pnr.mk flow/route.mk $(wildcard flow/grt_*.tcl))

$(STAMPS)/slice-route.hash: $(STAMPS)/slice-grt.hash FORCE
	$(call hash,slice-route,$< flow/pnr.mk flow/route.mk flow/drt.mk $(wildcard flow/drt_*.tcl))

$(STAMPS)/slice-eco.hash: $(STAMPS)/slice-route.hash FORCE
	$(call hash,slice-eco,$< flow/eco_load.tcl flow/eco_timing.tcl flow/eco_repair.tcl flow/eco_skew.tcl flow/hold_steps.tcl flow/net_names.tcl sdc/cfw_slice_shift.sdc sdc/cfw_slice_flow.sdc,$(call ECO_SETTINGS,cfw_slice))

$(STAMPS)/slice-touch.hash: $(STAMPS)/slice-eco.hash FORCE
	$(call hash,slice-touch,$< flow/eco_touch_rc.tcl,$(ECO) $(ECO_TOUCH_MARGIN))

$(SLICE)/results/5_1_grt.odb: $(STAMPS)/slice-grt.hash | $(SLICE)/results/4_cts.odb
	$(call orfs,cfw_slice,$(SLICE_RTL)) $(ROUTE_VARS) do-grt

$(SLICE)/results/5_2_route.odb: $(STAMPS)/slice-route.hash | $(SLICE)/results/5_1_grt.odb
	rm -f $(SLICE)/results/5_2_drt.odb
	$(call orfs,cfw_slice,$(SLICE_RTL)) $(ROUTE_VARS) $(DRT_VARS) do-5_2_route
	cp $@ $(SLICE)/results/5_2_drt.odb

# The repair stage keeps its result as 5_2_eco.odb, from which the touch-up starts each time
$(SLICE)/results/5_2_eco.odb: $(STAMPS)/slice-eco.hash | $(SLICE)/results/5_2_route.odb
	$(call net_names,cfw_slice,$(SLICE_RTL))
	$(if $(filter local,$(ECO)),$(call eco_local_stage,cfw_slice,$(SLICE_RTL)))
	cp $(SLICE)/results/5_2_route.odb $@

$(SLICE)/results/6_final.gds: $(STAMPS)/slice-touch.hash | $(SLICE)/results/5_2_eco.odb
	cp $(SLICE)/results/5_2_eco.odb $(SLICE)/results/5_2_route.odb
	$(if $(filter local,$(ECO)),$(call eco_touch_stage,cfw_slice,$(SLICE_RTL)))
	$(call orfs,cfw_slice,$(SLICE_RTL)) $(ROUTE_VARS) $(DRT_VARS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: slice-grt slice-drt slice-final
slice-grt: $(SLICE)/results/5_1_grt.odb
slice-drt: $(SLICE)/results/5_2_route.odb
slice-final: $(SLICE)/results/6_final.gds

# Slice views, one corner a session, since with several corners loaded the fast view gets the slow
# corner's clock-to-output. They are written from an SDC without input drivers, given as the third
# argument: the routed slice's views leave test_mode free, the early views keep it at 0.
define slice_views
	cp $(3) $(SLICE)/results/views.sdc
	$(call orfs,cfw_slice,$(SLICE_RTL)) CORNERS=fast VIEWS_SOURCE=$(1) VIEWS_DIR=$(abspath $(2)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_fast > /dev/null
	$(call orfs,cfw_slice,$(SLICE_RTL)) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEWS_SOURCE=$(1) \
	  VIEWS_DIR=$(abspath $(2)) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_typ > /dev/null
	$(call orfs,cfw_slice,$(SLICE_RTL)) CORNERS=slow VIEWS_SOURCE=$(1) VIEWS_DIR=$(abspath $(2)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_slow > /dev/null
	@ls -l $(2)/cfw_slice.lef $(2)/cfw_slice_fast.lib $(2)/cfw_slice_typ.lib $(2)/cfw_slice_slow.lib
endef

$(STAMPS)/slice-views.hash: $(STAMPS)/slice-touch.hash FORCE
	$(call hash,slice-views,$< flow/write_views.tcl sdc/cfw_slice_views.sdc sdc/cfw_slice_handoff_views.sdc)

$(STAMPS)/slice-early-views.hash: $(STAMPS)/slice-cts.hash FORCE
	$(call hash,slice-early-views,$< flow/write_views.tcl sdc/cfw_slice_views.sdc)

# Views of the routed slice, for the top's sign-off and hand-off
$(SLICE)/results/cfw_slice_slow.lib: $(STAMPS)/slice-views.hash | $(SLICE)/results/6_final.gds
	$(call slice_views,6_final,$(SLICE)/results,sdc/cfw_slice_handoff_views.sdc)

# Views of the slice after its clock tree, so that the top can be placed while the slice routes
$(SLICE)/early/cfw_slice_slow.lib: $(STAMPS)/slice-early-views.hash | $(SLICE)/results/4_cts.odb
	$(call slice_views,4_cts,$(SLICE)/early,sdc/cfw_slice_views.sdc)

.PHONY: slice-early-views
slice-early-views: $(SLICE)/early/cfw_slice_slow.lib

.PHONY: slice-abstract
slice-abstract: $(SLICE)/results/cfw_slice_slow.lib

# ---------------------------------------------------------------- top

# The top places the slice by its views, and redoes its floorplan when their content changes
SLICE_VIEWS ?= $(SLICE)/results
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/cfw_slice,.lef _fast.lib _typ.lib _slow.lib)

$(STAMPS)/top-synth.hash: FORCE
	$(call hash,top-synth,$(TOP_RTL) flow/asap7.mk flow/cfw_top/config.mk,$(DONT_USE))

$(STAMPS)/top-floorplan.hash: $(STAMPS)/top-synth.hash $(SLICE_VIEWS)/cfw_slice_slow.lib FORCE
	$(call hash,top-floorplan,$(STAMPS)/top-synth.hash $(wildcard $(SLICE_VIEW_FILES)) flow/die.mk sdc/cfw_top_flow.sdc sdc/cfw_top_func.sdc \
	  flow/cfw_top/outline.tcl flow/cfw_top/slices.tcl flow/cfw_top/sides.tcl flow/cfw_top/pdn.tcl flow/cfw_top/pdn_strip.tcl flow/ports.tcl \
	  flow/hierarchy.tcl flow/scan_flops.tcl flow/short_rows.tcl)

$(STAMPS)/top-place.hash: $(STAMPS)/top-floorplan.hash FORCE
	$(call hash,top-place,$< flow/cfw_top/sample_stages.tcl flow/scan_chains.tcl flow/cfw_top/test_trees.tcl flow/place_repair.tcl \
	  flow/place_finish.tcl)

$(STAMPS)/top-check.hash: $(STAMPS)/top-place.hash FORCE
	$(call hash,top-check,$< flow/check_flow.tcl $(foreach m,$(MODES),sdc/cfw_top_$(m).sdc))

# The top's netlist needs only the slice's ports, so CI can read it before any slice view exists
$(TOP)/results/1_2_yosys.v: $(STAMPS)/top-synth.hash
	rm -rf $(TOP)/results/1_* $(TOP)/objects/clock_period.txt
	$(call orfs,cfw_top,$(TOP_RTL)) do-yosys-canonicalize do-yosys

$(TOP)/results/2_floorplan.odb: $(STAMPS)/top-floorplan.hash | $(TOP)/results/1_2_yosys.v
	cp sdc/cfw_top_flow.sdc $(TOP)/results/1_2_yosys.sdc
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) do-1_synth do-floorplan

$(TOP)/results/3_place.odb: $(STAMPS)/top-place.hash | $(TOP)/results/2_floorplan.odb
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) do-place

$(TOP)/logs/3_check.done: $(STAMPS)/top-check.hash | $(TOP)/results/3_place.odb
	$(call flow_check,cfw_top,$(TOP_RTL),SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)))
	@touch $@

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP)/results/1_2_yosys.v
top-floorplan: $(TOP)/results/2_floorplan.odb
top-place: $(TOP)/results/3_place.odb $(TOP)/logs/3_check.done

$(STAMPS)/top-cts.hash: $(STAMPS)/top-place.hash FORCE
	$(call hash,top-cts,$< flow/pnr.mk flow/cts_repair.tcl flow/cfw_top/cts.mk flow/cfw_top/cts.tcl flow/cfw_top/cts_finish.tcl \
	  flow/cfw_top/clock_procs.tcl flow/cfw_top/cts_report.tcl flow/clock_sinks.tcl flow/hold_steps.tcl flow/mode_hold.tcl sdc/cfw_top_shift.sdc)

$(STAMPS)/top-route.hash: $(STAMPS)/top-cts.hash FORCE
	$(call hash,top-route,$< flow/pnr.mk flow/route.mk flow/cfw_top/route.mk flow/cfw_top/grt_rules.tcl flow/drt.mk $(wildcard flow/grt_*.tcl flow/drt_*.tcl))

$(STAMPS)/top-eco.hash: $(STAMPS)/top-route.hash FORCE
	$(call hash,top-eco,$< flow/eco_load.tcl flow/eco_timing.tcl flow/eco_repair.tcl flow/eco_skew.tcl flow/hold_steps.tcl flow/net_names.tcl sdc/cfw_top_shift.sdc sdc/cfw_top_flow.sdc flow/cfw_top/final_rc.tcl \
	  flow/cfw_top/eco_clocks.tcl flow/cfw_top/clock_procs.tcl flow/cfw_top/cts_report.tcl flow/clock_sinks.tcl flow/cfw_top/cts.mk \
	  flow/cfw_top/eco_reroute.tcl flow/eco_touch_rc.tcl,$(call ECO_SETTINGS,cfw_top))

# Hold again in shift, as on the slice
$(TOP)/results/4_cts.odb: $(STAMPS)/top-cts.hash | $(TOP)/results/3_place.odb
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) $(TOP_CTS_VARS) do-cts
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) run RUN_SCRIPT=$(CURDIR)/flow/mode_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold MODE_SDC=$(CURDIR)/sdc/cfw_top_shift.sdc > /dev/null || { rm -f $@; exit 1; }
	@grep -A1 '^shift hold:' $(TOP)/logs/4_2_shift_hold.log

$(TOP)/results/5_2_route.odb: $(STAMPS)/top-route.hash | $(TOP)/results/4_cts.odb
	rm -f $(TOP)/results/5_2_drt.odb
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) $(ROUTE_VARS) $(TOP_ROUTE_VARS) $(DRT_VARS) do-grt do-5_2_route
	cp $@ $(TOP)/results/5_2_drt.odb

# The GDS takes in the routed slice's
$(TOP)/results/6_final.gds: $(STAMPS)/top-eco.hash | $(TOP)/results/5_2_route.odb $(SLICE)/results/6_final.gds
	$(call net_names,cfw_top,$(TOP_RTL),SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)))
	$(if $(filter local,$(ECO)),$(call eco_top_stage,cfw_top,$(TOP_RTL),SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) $(TOP_ECO_CLOCK_VARS) $(TOP_ECO_ROUTE_VARS)))
	$(call net_names_after,cfw_top,$(TOP_RTL),SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)))
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) $(ROUTE_VARS) $(TOP_ROUTE_VARS) $(DRT_VARS) \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/cfw_top/final_rc.tcl do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: top-cts top-route top-final
top-cts: $(TOP)/results/4_cts.odb
top-route: $(TOP)/results/5_2_route.odb
top-final: $(TOP)/results/6_final.gds

# Top views, one corner a session as for the slice. They time the slices by the routed slice's
# views whatever SLICE_VIEWS the layout was built with, and follow those views' content.
ROUTED_SLICE_VIEWS := $(abspath $(SLICE)/results)

$(STAMPS)/top-views.hash: $(STAMPS)/top-eco.hash $(SLICE)/results/cfw_slice_slow.lib FORCE
	$(call hash,top-views,$< $(addprefix $(SLICE)/results/cfw_slice,.lef _fast.lib _typ.lib _slow.lib))

$(TOP)/results/cfw_top_slow.lib: $(STAMPS)/top-views.hash | $(TOP)/results/6_final.gds
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) CORNERS=fast do-generate_abstract
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(ROUTED_SLICE_VIEWS)/cfw_slice_typ.lib' do-generate_abstract
	$(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) CORNERS=slow do-generate_abstract

.PHONY: top-abstract
top-abstract: $(TOP)/results/cfw_top_slow.lib

# Hand-off views of both levels in one folder: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist,
# the SDC of each mode and a manifest of them all
VIEWS := build/views
VIEW_CORNERS := slow typ fast
.PHONY: views
views: slice-abstract top-abstract
	FLOW_HOME=$(FLOW_HOME) python3 scripts/handoff_views.py --out $(VIEWS) --logs build/views_logs \
	  --corners '$(VIEW_CORNERS)' --modes '$(MODES)' \
	  --level cfw_slice $(SLICE)/results $(STAMPS)/slice-touch.hash $(STAMPS)/slice-views.hash \
	  --level cfw_top $(TOP)/results $(STAMPS)/top-eco.hash $(STAMPS)/top-views.hash

# Both levels to GDS and their views, then sign-off of each and the project's own checks
.PHONY: signoff
signoff: views
	signoff run signoff/cfw_slice.toml -j $(THREADS) --out build/signoff/cfw_slice
	signoff run signoff/cfw_top.toml -j $(THREADS) --out build/signoff/cfw_top
	$(MAKE) --no-print-directory netlist-checks
	$(MAKE) --no-print-directory slice-chains top-chains
	$(MAKE) --no-print-directory chip-checks

# ---------------------------------------------------------------- checks

# Sign-off's feed points at the top's supply bumps, from the mesh of the top's floorplan
.PHONY: bumps
bumps: $(TOP)/results/2_floorplan.odb
	BUMP_ODB=$(CURDIR)/$< BUMP_TOML=$(CURDIR)/signoff/cfw_top.bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# Worst setup paths of the placed slice, by unit, in functional mode
.PHONY: slice-paths
slice-paths: $(SLICE)/results/3_place.odb
	$(call orfs,cfw_slice,$(SLICE_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/report_paths.tcl RUN_LOG_NAME_STEM=3_paths \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/sdc/cfw_slice_func.sdc > /dev/null
	@grep '^paths:' $(SLICE)/logs/3_paths.log | sort -k2 -n | head -40

# Register clock arrivals of the slice's tree at SS, free, gated and SRAM bypass branches apart. The
# flow's constraints leave test_mode free: held at 1, it would stop OpenSTA's clock at the bypass gates.
.PHONY: slice-clocks
slice-clocks: $(SLICE)/results/4_cts.odb
	$(call orfs,cfw_slice,$(SLICE_RTL)) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=4_clocks \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/sdc/cfw_slice_flow.sdc > /dev/null
	@grep '^clocks:' $(SLICE)/logs/4_clocks.log

# Worst hold paths of the top by kind and the row use in its sample stage strips, in the mode that
# HOLD_SDC gives, on the database that HOLD_ODB gives
HOLD_ODB ?= $(TOP)/results/4_cts.odb
HOLD_SDC ?= sdc/cfw_top_flow.sdc
.PHONY: top-holds
top-holds:
	$(call orfs,cfw_top,$(TOP_RTL)) NUM_CORES=1 SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) run RUN_SCRIPT=$(CURDIR)/scripts/top_holds.tcl \
	  RUN_LOG_NAME_STEM=holds_$(basename $(notdir $(HOLD_ODB)))_$(basename $(notdir $(HOLD_SDC))) \
	  CHECK_ODB=$(abspath $(HOLD_ODB)) CHECK_SDC=$(abspath $(HOLD_SDC)) > /dev/null
	@grep '^holds:' $(TOP)/logs/holds_$(basename $(notdir $(HOLD_ODB)))_$(basename $(notdir $(HOLD_SDC))).log

# Earliest and latest flops of the top's slice-facing and port groups with their clock paths, timed
# with the placement's clock constraints on the database that HOLD_ODB gives
.PHONY: top-clock-tails
top-clock-tails:
	$(call orfs,cfw_top,$(TOP_RTL)) NUM_CORES=1 SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) run RUN_SCRIPT=$(CURDIR)/scripts/top_clock_tails.tcl \
	  RUN_LOG_NAME_STEM=tails_$(basename $(notdir $(HOLD_ODB))) CHECK_ODB=$(abspath $(HOLD_ODB)) CHECK_SDC=$(CURDIR)/$(TOP)/results/3_place.sdc > /dev/null
	@grep '^tails:' $(TOP)/logs/tails_$(basename $(notdir $(HOLD_ODB))).log

# Scan chains traced from port to port
define chain_check
	@$(call orfs,$(1),$(2)) NUM_CORES=1 $(3) run RUN_SCRIPT=$(CURDIR)/scripts/check_chains.tcl RUN_LOG_NAME_STEM=3_chains \
	  CHECK_ODB=$(CURDIR)/$(BUILD)/$(1)/results/3_place.odb > /dev/null || { grep '^chains:' $(BUILD)/$(1)/logs/3_chains.log; exit 1; }
	@grep '^chains:' $(BUILD)/$(1)/logs/3_chains.log
endef

.PHONY: slice-chains top-chains
slice-chains: $(SLICE)/results/3_place.odb
	$(call chain_check,cfw_slice,$(SLICE_RTL))

top-chains: $(TOP)/results/3_place.odb
	$(call chain_check,cfw_top,$(TOP_RTL),SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)))

# Tracks of the top's south strip against the nets that cross it, on the placed top. STRIP_DERATES
# gives the global router's layer derates as pairs of layer and share.
STRIP_DERATES ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
.PHONY: top-strip
top-strip: $(TOP)/results/3_place.odb
	STRIP_ODB=$(CURDIR)/$< STRIP_DERATES='$(STRIP_DERATES)' timeout 1800 openroad -no_init -no_splash -exit scripts/strip_tracks.tcl \
	  | grep '^strip:'

# Netlist checks of the chip: scan shift and capture through every chain, four-state reset with
# tck stopped, and BIST through the TAP. Run them one after another, since each builds a large
# simulation.
SLICE_NETLIST ?= $(SLICE)/results/6_final.v
TOP_NETLIST ?= $(TOP)/results/6_final.v
SLICE_CHAINS ?= $(SLICE)/logs/3_chains.log
TOP_CHAINS ?= $(TOP)/logs/3_chains.log
NETLIST_OUT ?= build/netlist
.PHONY: scan-shift reset-x tap-bist netlist-checks
scan-shift:
	python3 tests/netlist/scan_shift.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) \
	  --slice-chains $(SLICE_CHAINS) --top-chains $(TOP_CHAINS) --out $(NETLIST_OUT)/scan_shift

reset-x:
	python3 tests/netlist/reset_x.py --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --out $(NETLIST_OUT)/reset_x

tap-bist:
	python3 tests/netlist/tap_bist.py --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --out $(NETLIST_OUT)/tap_bist

netlist-checks: scan-shift reset-x tap-bist

# Each netlist check on a bad input, which it must fail for the fault's own reason
.PHONY: netlist-faults
netlist-faults:
	@mkdir -p $(NETLIST_OUT)/faults/inputs
	python3 tests/cases/netlist_fault.py capture-stuck $(SLICE_NETLIST) $(NETLIST_OUT)/faults/inputs/slice_capture_stuck.v
	! python3 tests/netlist/scan_shift.py --slice $(NETLIST_OUT)/faults/inputs/slice_capture_stuck.v --top $(TOP_NETLIST) \
	  --slice-chains $(SLICE_CHAINS) --top-chains $(TOP_CHAINS) --out $(NETLIST_OUT)/faults/scan_shift \
	  > $(NETLIST_OUT)/faults/scan_shift.log
	grep '^scan_shift: chip shift: 16 chains' $(NETLIST_OUT)/faults/scan_shift.log
	test $$(grep -c '^scan_shift: chain [0-9]*: no flop of u_slice[0-5] ' $(NETLIST_OUT)/faults/scan_shift.log) -eq 96
	python3 tests/cases/netlist_fault.py reset-hold $(TOP_NETLIST) $(NETLIST_OUT)/faults/inputs/top_reset_hold.v
	! python3 tests/netlist/reset_x.py --top $(NETLIST_OUT)/faults/inputs/top_reset_hold.v --slice $(SLICE_NETLIST) \
	  --out $(NETLIST_OUT)/faults/reset_x > $(NETLIST_OUT)/faults/reset_x.log
	grep '^reset_x: netlist: local_ul_tready is x' $(NETLIST_OUT)/faults/reset_x.log
	python3 tests/cases/netlist_fault.py bist-swap $(TOP_NETLIST) $(NETLIST_OUT)/faults/inputs/top_bist_swap.v
	! python3 tests/netlist/tap_bist.py --top $(NETLIST_OUT)/faults/inputs/top_bist_swap.v --slice $(SLICE_NETLIST) \
	  --out $(NETLIST_OUT)/faults/tap_bist > $(NETLIST_OUT)/faults/tap_bist.log
	grep '^tap_bist: miss: stuck1: stuck bit in slice 2 queue bank 1, BIST reports slice 2 queue bank 2$$' \
	  $(NETLIST_OUT)/faults/tap_bist.log

# The slice testbench on the slice's synthesized and final netlists, every run from three random
# starts and from all ones. It stands in for sign-off's gatesim check of the slice, whose build
# evaluates the ring node's address compare only at time 0.
SLICE_SYNTH_NETLIST ?= $(SLICE)/results/1_2_yosys.v
.PHONY: slice-gatesim slice-gatesim-fault
slice-gatesim:
	python3 tests/netlist/slice_gatesim.py --netlist synth=$(SLICE_SYNTH_NETLIST) --netlist final=$(SLICE_NETLIST) \
	  --out $(NETLIST_OUT)/slice_gatesim

# The same runs on a synthesized netlist whose egress drives mac_tx_tvalid inverted, which every run
# must fail on that output
slice-gatesim-fault:
	@mkdir -p $(NETLIST_OUT)/faults/inputs
	python3 tests/cases/gatesim_fault.py $(SLICE_SYNTH_NETLIST) $(NETLIST_OUT)/faults/inputs/slice_tvalid_inverted.v
	! python3 tests/netlist/slice_gatesim.py --netlist inverted=$(NETLIST_OUT)/faults/inputs/slice_tvalid_inverted.v \
	  --out $(NETLIST_OUT)/faults/slice_gatesim > $(NETLIST_OUT)/faults/slice_gatesim.log
	grep '^slice_gatesim: inverted: 0 of 48 runs pass$$' $(NETLIST_OUT)/faults/slice_gatesim.log
	test $$(grep -c '^slice_gatesim: miss: inverted .*: \[[0-9.]* ns\] ERROR: mac_tx_tvalid ' $(NETLIST_OUT)/faults/slice_gatesim.log) -eq 48

# Flat timing, shift-mode IR drop and the top's floorplan check
include scripts/checks.mk

# Layout pictures of the placed levels for the documents
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
doc/%_placed.png: FORCE
	PICTURE_ODB=$(CURDIR)/$(BUILD)/cfw_$*/results/3_place.odb PICTURE_DEF=$(CURDIR)/$(BUILD)/cfw_$*/results/3_place.def \
	  openroad -no_init -exit scripts/write_def.tcl > $(BUILD)/cfw_$*/logs/picture.log
	klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD)/cfw_$*/results/3_place.def -rd picture=$@ \
	  -rd lefs="$(PICTURE_LEFS) $(if $(filter top,$*),$(SLICE)/results/cfw_slice.lef)"

# Pictures of the levels' GDS
doc/%_layout.png: FORCE
	klayout -zz -r scripts/gds_picture.py -rd layout=$(BUILD)/cfw_$*/results/6_final.gds -rd picture=$@

.PHONY: pictures
pictures: doc/slice_placed.png doc/top_placed.png doc/slice_layout.png doc/top_layout.png

# Pin order tables of both levels for the integration guide, from their final databases. Give
# PINS_RUN_cfw_slice and PINS_RUN_cfw_top to name the runs in the tables.
PINS_ODB_cfw_slice ?= $(SLICE)/results/6_final.odb
PINS_ODB_cfw_top ?= $(TOP)/results/6_final.odb
doc/pins_%.rst: FORCE
	openroad -python -no_splash -exit scripts/pin_table.py --odb $(PINS_ODB_$*) --out $@ $(if $(PINS_RUN_$*),--run $(PINS_RUN_$*))

.PHONY: pins
pins: doc/pins_cfw_slice.rst doc/pins_cfw_top.rst

.PHONY: floorplan-check early ci
floorplan-check: $(SLICE)/results/3_place.odb
	@$(call orfs,cfw_slice,$(SLICE_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_ODB=$(CURDIR)/$< CHECK_FLOORPLAN_ODB=$(CURDIR)/$(SLICE)/results/2_floorplan.odb > /dev/null \
	  || { grep '^floorplan-check:' $(SLICE)/logs/floorplan_check.log; exit 1; }
	@grep '^floorplan-check:' $(SLICE)/logs/floorplan_check.log

early: $(SLICE)/results/3_place.odb $(TOP)/results/1_2_yosys.v
	signoff run signoff/cfw_slice.toml --early $(SLICE)/results/3_place.odb
	signoff run signoff/cfw_top_early.toml --early $(TOP)/results/1_2_yosys.v

# CI: both levels' function checks and coverage beside the slice flow, early checks and the floorplan check
ci:
	$(MAKE) -j 5 --no-print-directory function-cfw_slice function-cfw_top coverage-cfw_slice coverage-cfw_top ci-flow

# ---------------------------------------------------------------- function

# Sign-off's function checks of one level beside the slice flow, with more jobs for the top's
# longer mutant runs
FUNCTION_JOBS_cfw_slice := 3
FUNCTION_JOBS_cfw_top := 4
.PHONY: function-cfw_slice function-cfw_top ci-flow
function-cfw_slice function-cfw_top: function-%:
	signoff run signoff/$*.toml -j $(FUNCTION_JOBS_$*) --only lock,design,bench,mutants --out build/signoff/$*.function

# Line and branch coverage of each level's bench, apart from the mutants so that both run at once
.PHONY: coverage-cfw_slice coverage-cfw_top
coverage-cfw_slice coverage-cfw_top: coverage-%:
	signoff run signoff/$*.toml -j 1 --only coverage --out build/signoff/$*.coverage

ci-flow: slice-place slice-chains early floorplan-check
