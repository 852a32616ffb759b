# Peony-CFW

Peony-CFW is an eCPRI fronthaul chain forwarder for a three-sector radio unit, built in ASAP7 at
1.171875 GHz. Six copies of one hardened partition, the slice (`cfw_slice`), each carry one direction
of one 25GbE daisy chain: they parse VLAN, eCPRI, IEEE 1914.3 and PTP headers, match the eAxC ID or
flow ID against a masked table, cut transit frames through in 15 cycles, drop this radio's flows to
the eCPRI framer, and insert queued uplink packets into the gaps by earliest deadline under a gate
schedule, with PTP residence update and FCS regeneration. The shared top (`cfw_top`) holds the
framer's 128-bit uplink and downlink buses, time-of-day distribution, the register ring controller,
the TAP with memory BIST control, and the pipeline of the 264-bit low-PHY sample bus.

![Placed slice](doc/slice_placed.png)

The specification is `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst`
(units, clocking, floorplan and the derived sizes). `doc/design_review.rst` keeps the review table and
`doc/verification.rst` the testbenches. Runs that decided something are recorded in `runs/`.

## Status

The design is not signed off. This is the trial netlist: both levels are placed at full size with
the final clock, and the testbenches pass, but clock trees, routing, scan stitching and the full
sign-off come next. Rows marked CI come from a run of `make ci` on a clean clone of commit 3654009; the others name their run in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Transit latency, worst frame type and MAC phase | at most 16 cycles | 15 cycles | CI, slice and top benches, run `latency` | met |
| Egress line rate of the slowest port, workload | at least 24.99 Gb/s | slice 25.000, top 24.999 | CI, benches, run `workload` | met |
| Uplink slots filled from local queues, workload | about 40% | 39.6% (top) | CI, top bench, run `workload` | met |
| Testbench runs | all pass | slice 12 of 12, top 8 of 8 | CI, `signoff run --only design,bench` | met |
| Mutants caught, all modules / control logic | 85% / 70% | slice 70% / met, top 70% / 60% | CI, `signoff run --only mutants` | open |
| Cells per slice | about 27,000 (ceiling 54,000) | 80,903 after synthesis (97,181 at the first) | CI; run synth-02 | open |
| Placed utilization of the slice | 53% at the floorplan | 53.0%, 53.0% placed | CI, floorplan check | met |
| SLVT share of cells | at most 28% | 23.0% of 79,797 | CI, floorplan check | met |
| Placed setup slack of the slice at SS | about -43 ps or better | -4.1 ps (TNS -5.1 ps) | CI; runs place-01, place-02 | met |
| Top placed with a slice abstract | placed | not yet; early checks of its netlist pass | CI | open |
| Scan chains, clock trees, routing, sign-off | | not started | | open |


The slice is about three times the planned cell count, mostly in registers (16,827 scan flops against
the plan's 6,000): the transit FIFO, the downlink buffer, the head cache and the configuration
registers. The mutant scores are below their bars and are listed in `signoff/pending` with the
survivors that need better tests. The picture above is the placed slice of run place-01, before the
time inputs were registered; run place-02 has the same floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | Simulation models of the two SRAM macros and the clock gate cell |
| `model/` | Reference model used by the testbenches |
| `tb/` | Slice and top testbenches |
| `sdc/` | Constraints by level and mode (`func`, `shift`, `capture`, `mbist`), and the flow's own |
| `flow/` | Settings and Tcl hooks over OpenROAD-flow-scripts |
| `scripts/` | The floorplan and settings check |
| `designs/`, `signoff/` | Design descriptions and sign-off configuration of both levels |
| `runs/` | Table of runs and records of the deciding ones |

## Tools

You need OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog and the installed `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, synthesizes the slice and
takes it through global and detailed placement with the flow's checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies) in every mode, runs
`signoff run --early` at both levels, and holds the placed slice and the flow settings to the
floorplan and scan targets with `scripts/check_floorplan.tcl`. Build results go to `build/`, which
you should make a link to a folder outside the checkout.

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`, `make slice-paths`
(worst paths of the placed slice) and `make floorplan-check`.
