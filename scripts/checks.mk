# Chip checks of both levels together

CHECKS ?= build/checks
CHECK_OUT = $(abspath $(CHECKS))

# Final netlists, parasitics and databases of both levels
FLAT_SLICE_NETLIST ?= $(SLICE)/results/6_final.v
FLAT_TOP_NETLIST ?= $(TOP)/results/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE)/results/6_final.spef
FLAT_TOP_SPEF ?= $(TOP)/results/6_final.spef
IR_SLICE_ODB ?= $(SLICE)/results/6_final.odb
IR_TOP_ODB ?= $(TOP)/results/6_final.odb
IR_SLICE_SPEF ?= $(SLICE)/results/6_final.spef
IR_TOP_SPEF ?= $(TOP)/results/6_final.spef
FLOORPLAN_TOP_ODB ?= $(TOP)/results/6_final.odb
FLOORPLAN_SLICE_ODB ?= $(SLICE)/results/6_final.odb
FLOORPLAN_TOP_CHAINS ?= $(TOP)/logs/3_chains.log
FLOORPLAN_SLICE_CHAINS ?= $(SLICE)/logs/3_chains.log

# Two sta sessions at a time, each with half the threads. A session with the chip's parasitics holds
# 10 GB or more, so set FLAT_JOBS=1 beside another large run.
FLAT_JOBS ?= 2
FLAT_THREADS = $(shell echo $$(( $(THREADS) / $(FLAT_JOBS) > 0 ? $(THREADS) / $(FLAT_JOBS) : 1 )))

SCAN_TOP_ODB ?= $(TOP)/results/6_final.odb
SCAN_SLICE_ODB ?= $(SLICE)/results/6_final.odb

.PHONY: flat-sta flat-sta-early ir-shift top-floorplan-check scan-enable chip-checks check-faults

# Flat timing of the chip in every mode at SS and FF, one session a mode and corner
flat-sta:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_sta.py --slice $(FLAT_SLICE_NETLIST) --top $(FLAT_TOP_NETLIST) \
	  --slice-spef $(FLAT_SLICE_SPEF) --top-spef $(FLAT_TOP_SPEF) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
	  --out $(CHECK_OUT)/flat_sta

# Development run without parasitics, on the top's synthesized netlist and the placed slice's. Every
# line fails, since nothing is annotated.
flat-sta-early:
	@mkdir -p $(CHECK_OUT)/flat_sta_early
	timeout 1800 openroad -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' \
	  $(abspath $(SLICE)/results/3_place.odb) $(CHECK_OUT)/flat_sta_early/cfw_slice_place.v) \
	  > $(CHECK_OUT)/flat_sta_early/netlist.log
	FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_sta.py --slice $(CHECK_OUT)/flat_sta_early/cfw_slice_place.v \
	  --top $(TOP)/results/1_2_yosys.v --no-parasitics --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
	  --out $(CHECK_OUT)/flat_sta_early

# Static IR drop in scan shift, the slice from its supply pins, the top from sign-off's bump points
ir-shift:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_shift.py --slice $(IR_SLICE_ODB) --top $(IR_TOP_ODB) \
	  $(if $(IR_SLICE_SPEF),--slice-spef $(IR_SLICE_SPEF)) $(if $(IR_TOP_SPEF),--top-spef $(IR_TOP_SPEF)) \
	  --bumps signoff/cfw_top.bumps.toml --threads $(THREADS) --out $(CHECK_OUT)/ir_shift

# Scan enable reach of both levels, on which the top's setup exceptions on scan data inputs rest in
# the modes that hold scan_en at 0
scan_enable_run = SCAN_ODB=$(abspath $(1)) SCAN_LEVEL=$(2) SCAN_HELD_SDCS='$(3)' timeout 1800 openroad -no_init -no_splash -exit \
  scripts/scan_enable.tcl | grep '^scan-enable:'

scan-enable:
	@$(call scan_enable_run,$(SCAN_SLICE_ODB),slice,)
	@$(call scan_enable_run,$(SCAN_TOP_ODB),top,$(foreach m,func capture mbist,sdc/cfw_top_$(m).sdc))

# Floorplan, scan balance and routing layers of the top, with the slice's database and both chain
# logs: top database, output folder, slice database, top chains, slice chains
floorplan_run = { mkdir -p $(CHECK_OUT)/$(2) && timeout 3600 $(call orfs,cfw_top,$(TOP_RTL)) \
  RESULTS_DIR=$(CHECK_OUT)/$(2) LOG_DIR=$(CHECK_OUT)/$(2) REPORTS_DIR=$(CHECK_OUT)/$(2) OBJECTS_DIR=$(CHECK_OUT)/$(2) \
  run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check \
  CHECK_ODB=$(abspath $(1)) CHECK_SLICE_ODB=$(abspath $(3)) CHECK_TOP_CHAINS=$(abspath $(4)) CHECK_SLICE_CHAINS=$(abspath $(5)) \
  > /dev/null; }

top-floorplan-check:
	@$(call floorplan_run,$(FLOORPLAN_TOP_ODB),top_floorplan,$(FLOORPLAN_SLICE_ODB),$(FLOORPLAN_TOP_CHAINS),$(FLOORPLAN_SLICE_CHAINS)) \
	  || { grep '^top-floorplan-check:' $(CHECK_OUT)/top_floorplan/check.log; exit 1; }
	@grep '^top-floorplan-check:' $(CHECK_OUT)/top_floorplan/check.log

# Every check runs even when an earlier one fails; the target fails if any did
chip-checks:
	@failed=; for check in top-floorplan-check ir-shift scan-enable flat-sta; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "chip-checks: FAIL$$failed"; exit 1; fi; echo "chip-checks: all pass"

# Each check on a faulty input, which must fail for the fault's reason
check-faults:
	@mkdir -p $(CHECK_OUT)/faults
	python3 tests/cases/flat_sta_fault.py $(FLAT_TOP_NETLIST) $(CHECK_OUT)/faults/cfw_top_fault.v
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_sta.py --slice $(FLAT_SLICE_NETLIST) --top $(CHECK_OUT)/faults/cfw_top_fault.v \
	  --slice-spef $(FLAT_SLICE_SPEF) --top-spef $(FLAT_TOP_SPEF) --modes func --corners slow --jobs 1 --threads 1 \
	  --out $(CHECK_OUT)/faults/flat_sta > $(CHECK_OUT)/faults/flat_sta.log
	grep -E '^flat-sta: FAIL func slow, 5 slices linked' $(CHECK_OUT)/faults/flat_sta.log
	FAULT_SLICE_ODB=$(abspath $(IR_SLICE_ODB)) FAULT_OUT=$(CHECK_OUT)/faults/cfw_slice_ir.odb \
	  timeout 1800 openroad -no_init -no_splash -exit tests/cases/ir_fault.tcl > $(CHECK_OUT)/faults/ir_fault.log
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_shift.py --slice $(CHECK_OUT)/faults/cfw_slice_ir.odb \
	  $(if $(IR_SLICE_SPEF),--slice-spef $(IR_SLICE_SPEF)) --threads $(THREADS) \
	  --out $(CHECK_OUT)/faults/ir_shift > $(CHECK_OUT)/faults/ir_shift.log
	grep -E '^ir-shift: FAIL slice VDD worst drop' $(CHECK_OUT)/faults/ir_shift.log
	FAULT_TOP_ODB=$(abspath $(FLOORPLAN_TOP_ODB)) FAULT_SLICE_ODB=$(abspath $(FLOORPLAN_SLICE_ODB)) \
	  FAULT_TOP_CHAINS=$(abspath $(FLOORPLAN_TOP_CHAINS)) FAULT_SLICE_CHAINS=$(abspath $(FLOORPLAN_SLICE_CHAINS)) \
	  FAULT_OUT=$(CHECK_OUT)/faults/floorplan timeout 1800 openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl \
	  > $(CHECK_OUT)/faults/floorplan_fault.log
	! $(call floorplan_run,$(CHECK_OUT)/faults/floorplan/top.odb,faults/top_floorplan,$(CHECK_OUT)/faults/floorplan/slice.odb,$(CHECK_OUT)/faults/floorplan/top_chains.log,$(CHECK_OUT)/faults/floorplan/slice_chains.log)
	grep '^top-floorplan-check: FAIL' $(CHECK_OUT)/faults/top_floorplan/check.log
	FAULT_ODB=$(abspath $(SCAN_TOP_ODB)) FAULT_OUT=$(CHECK_OUT)/faults/cfw_top_scan_enable.odb \
	  timeout 1800 openroad -no_init -no_splash -exit tests/cases/scan_enable_fault.tcl > $(CHECK_OUT)/faults/scan_enable_fault.log
	! $(call scan_enable_run,$(CHECK_OUT)/faults/cfw_top_scan_enable.odb,top,) > $(CHECK_OUT)/faults/scan_enable.log
	grep -E '^scan-enable: FAIL top scan_en reaches .*/SE inverted' $(CHECK_OUT)/faults/scan_enable.log
	$(MAKE) --no-print-directory exception-fault

# Table of the timing exceptions of both levels, counted on the final databases with the slow
# Liberty. Name the run, which the table gives: make exception-table RUN=exceptions-NN
EXCEPTION_SLICE_ODB ?= $(SLICE)/results/6_final.odb
EXCEPTION_TOP_ODB ?= $(TOP)/results/6_final.odb
EXCEPTION_SLICE_LIBERTY ?= $(SLICE_VIEWS)/cfw_slice_slow.lib
EXCEPTION_JOBS ?= 2
.PHONY: exception-table exception-fault
exception-table:
	@test -n "$(RUN)" || { echo "exception-table: name the run, RUN=exceptions-NN"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) python3 scripts/exception_table.py --slice-odb $(EXCEPTION_SLICE_ODB) --top-odb $(EXCEPTION_TOP_ODB) \
	  --slice-liberty $(EXCEPTION_SLICE_LIBERTY) --run $(RUN) --table doc/exceptions.rst --jobs $(EXCEPTION_JOBS) \
	  --out $(CHECK_OUT)/exceptions

# The exception table on the slice's functional constraints with one exception that selects no path,
# which must fail
exception-fault:
	@mkdir -p $(CHECK_OUT)/faults
	python3 tests/cases/exception_fault.py sdc/cfw_slice_func.sdc $(CHECK_OUT)/faults/cfw_slice_func_fault.sdc
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/exception_table.py --slice-odb $(EXCEPTION_SLICE_ODB) --levels cfw_slice --modes func \
	  --sdc func=$(CHECK_OUT)/faults/cfw_slice_func_fault.sdc --run fault --jobs 1 --out $(CHECK_OUT)/faults/exceptions \
	  > $(CHECK_OUT)/faults/exceptions.log
	grep -E '^exceptions: FAIL cfw_slice: .*cfw_slice_func_fault.sdc:[0-9]+ matches nothing in any mode' $(CHECK_OUT)/faults/exceptions.log

# Test and BIST pins in every run of both benches, on which the case analysis of the functional and
# BIST modes rests
BENCH_MODES_OUT = $(CHECK_OUT)/bench_modes
.PHONY: bench-modes bench-modes-fault
bench-modes:
	THREADS=3 python3 scripts/bench_modes.py --out $(BENCH_MODES_OUT)

# The same benches with a pin forced part-way through a run, which every run must fail on that pin
bench_mode_faults = \
  --run 'cfw_slice=+test=latency +mode_fault=test_mode' --run 'cfw_slice=+test=latency +mode_fault=scan_en' \
  --run 'cfw_slice=+test=bist +mode_fault=bist_run +mode_fault_cycle=500' \
  --run 'cfw_top=+test=latency +mode_fault=test_mode' \
  --run 'cfw_top=+test=bist +sram_stuck_path=u_slice0.g_bank +sram_stuck_row=5 +sram_stuck_bit=70 +sram_stuck_value=1 +bist_fail=0000000f +mode_fault=bist_run +mode_fault_cycle=500'

bench-modes-fault:
	@mkdir -p $(CHECK_OUT)/faults
	! THREADS=3 python3 scripts/bench_modes.py --source tests/cases/bench_mode_fault.sv $(bench_mode_faults) \
	  --out $(CHECK_OUT)/faults/bench_modes > $(CHECK_OUT)/faults/bench_modes.log
	grep '^bench-modes: FAIL runs pass: cfw_slice 0 of 3, cfw_top 0 of 2$$' $(CHECK_OUT)/faults/bench_modes.log
	test $$(grep -cE '^bench-modes: cfw_(slice|top) test=[a-z]+,mode_fault=(test_mode|scan_en): FAIL mode-check: FAIL [^ ]+: (test_mode|scan_en) is 1 in a functional run' \
	  $(CHECK_OUT)/faults/bench_modes.log) -eq 3
	test $$(grep -cE '^bench-modes: cfw_(slice|top) test=bist,([a-z_]+=[^,]+,)*mode_fault=bist_run,mode_fault_cycle=500: FAIL mode-check: FAIL [^ ]+: bist_run (of slice 0 )?is 0 during the BIST sequence' \
	  $(CHECK_OUT)/faults/bench_modes.log) -eq 2

# Scan structure of both levels, on which the setup exceptions on scan pins and the case analysis of
# scan_en rest, and the setup checks of every scan pin in shift, which the flow's setup false path on
# scan inputs rests on. Each level runs even when the other fails.
SCAN_PROOF_SLICE_ODB ?= $(SLICE)/results/3_place.odb
SCAN_PROOF_TOP_ODB ?= $(TOP)/results/3_place.odb
scan_proof_run = FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_proof.py --odb $(1) --level $(2) --out $(3) $(4)
.PHONY: scan-proof scan-proof-shift scan-proof-fault exception-proofs exception-proof-faults
scan-proof scan-proof-shift: scan-proof%:
	@mkdir -p $(CHECK_OUT)/scan_proof
	@failed=; $(call scan_proof_run,$(SCAN_PROOF_SLICE_ODB),cfw_slice,$(CHECK_OUT)/scan_proof,$(if $*,--shift)) || failed="$$failed cfw_slice"; \
	  $(call scan_proof_run,$(SCAN_PROOF_TOP_ODB),cfw_top,$(CHECK_OUT)/scan_proof,$(if $*,--shift) --extra-liberty $(SLICE_VIEWS)/cfw_slice_slow.lib) \
	  || failed="$$failed cfw_top"; \
	  if [ -n "$$failed" ]; then echo "scan-proof$*: FAIL$$failed"; exit 1; fi

# The scan proof on a copy of the placed slice with one scan flop's SE inverted and one functional
# clock gate's test enable moved to test_mode, which must fail on both, and on the placed slice with
# a Liberty copy whose low-Vt scan flop reads SI while SE is 0
scan-proof-fault:
	@mkdir -p $(CHECK_OUT)/faults
	FAULT_ODB=$(abspath $(SCAN_PROOF_SLICE_ODB)) FAULT_OUT=$(CHECK_OUT)/faults/cfw_slice_scan_proof.odb \
	  timeout 1800 openroad -no_init -no_splash -exit tests/cases/scan_proof_fault.tcl > $(CHECK_OUT)/faults/scan_proof_fault.log
	! $(call scan_proof_run,$(CHECK_OUT)/faults/cfw_slice_scan_proof.odb,cfw_slice,$(CHECK_OUT)/faults/scan_proof) \
	  > $(CHECK_OUT)/faults/scan_proof.log
	grep -E '^scan-proof: FAIL scan_en reaches .*/SE inverted$$' $(CHECK_OUT)/faults/scan_proof.log
	grep -E '^scan-proof: FAIL .* takes SE from port test_mode and ENA from ' $(CHECK_OUT)/faults/scan_proof.log
	grep -E '^scan-proof: FAIL cfw_slice: 17882 scan flops with SE from scan_en, .* 2 failures; ' $(CHECK_OUT)/faults/scan_proof.log
	python3 tests/cases/scan_liberty_fault.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  $(CHECK_OUT)/faults/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
	! $(call scan_proof_run,$(SCAN_PROOF_SLICE_ODB),cfw_slice,$(CHECK_OUT)/faults/scan_liberty,\
	  --liberty-override $(CHECK_OUT)/faults/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib) > $(CHECK_OUT)/faults/scan_liberty.log
	grep -E '^scan-proof: FAIL cfw_slice: SDFHx1_ASAP7_75t_L next_state ".*" reads SI or ignores D while SE is 0$$' \
	  $(CHECK_OUT)/faults/scan_liberty.log
	grep -E '^scan-proof: FAIL cfw_slice: .* 0 failures; 1 scan cells fail in Liberty$$' $(CHECK_OUT)/faults/scan_liberty.log

# The checks that back the timing exceptions within one clock, each run even when another fails
exception-proofs:
	@failed=; for check in bench-modes scan-proof scan-proof-shift; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "exception-proofs: FAIL$$failed"; exit 1; fi; echo "exception-proofs: all pass"

exception-proof-faults:
	@failed=; for check in bench-modes-fault scan-proof-fault; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "exception-proof-faults: FAIL$$failed"; exit 1; fi; echo "exception-proof-faults: all pass"
