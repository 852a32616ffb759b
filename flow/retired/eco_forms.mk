# Retired forms of the repair stage

# The layout uses ECO=local alone. These two forms ran from the Makefile of commit 68c654a, where
# the final stage of each level called them as $(call eco_stage,LEVEL,RTL,VARS) for ECO=1 and
# $(call eco_scan_stage,LEVEL,RTL,VARS) for ECO=scan. ECO=1 repaired setup and hold under the flow's
# constraints, then hold in shift with functional setup guarded, and routed every signal net again
# (eco_repair.tcl's full scope); it left setup worse than it found it (runs eco-03 to eco-05).
# ECO=scan ran the scan session alone (eco-06). No target of the build includes this file.

define eco_stage
	@test -f $(BUILD)/$(1)/results/5_2_drt.odb || { echo "eco: $(BUILD)/$(1)/results/5_2_drt.odb missing, route again"; exit 1; }
	$(call eco_timing,$(1),$(2),$(3),flow,5_2_drt.odb,before repair,flow,1)
	$(call eco_timing,$(1),$(2),$(3),shift_routed,5_2_drt.odb,before repair,shift,0)
	$(call eco_repair,$(1),$(2),$(3),flow,5_2_drt.odb,1,0)
	$(call eco_timing,$(1),$(2),$(3),shift,5_2_route.odb,before repair,shift,0)
	$(call eco_repair,$(1),$(2),$(3),shift,5_2_route.odb,0,1)
	$(call eco_timing,$(1),$(2),$(3),flow_after,5_2_route.odb,after repair,flow,1)
	$(call eco_timing,$(1),$(2),$(3),shift_after,5_2_route.odb,after repair,shift,0)
endef
define eco_scan_stage
	@test -f $(BUILD)/$(1)/results/5_2_drt.odb || { echo "eco: $(BUILD)/$(1)/results/5_2_drt.odb missing, route again"; exit 1; }
	$(call eco_timing,$(1),$(2),$(3),shift,5_2_drt.odb,before repair,shift,0)
	$(call eco_repair,$(1),$(2),$(3),shift,5_2_drt.odb,0,1,scan)
	$(call eco_timing,$(1),$(2),$(3),flow_after,5_2_route.odb,after repair,flow,1)
	$(call eco_timing,$(1),$(2),$(3),shift_after,5_2_route.odb,after repair,shift,0)
endef

