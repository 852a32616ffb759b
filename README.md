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

![Placed top](doc/top_placed.png)

![Slice GDS](doc/slice_layout.png)

The specification is `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst`
(units, clocking, floorplan and the derived sizes). `doc/design_review.rst` keeps the review table and
`doc/verification.rst` the testbenches. Runs that decided something are recorded in `runs/`.

## Status

The design is not signed off. The RTL is frozen at commit 4f36288: later RTL changes need a reason
from a report, a review or a failing test. Both levels were rebuilt from that RTL in the runs named
below. Rows marked CI come from `make ci` on a clean clone of commit 4f36288, which passed in 24
minutes; the others name their run. The slice's runs cts-03 and grt-03 used the flow of commit
ff5591b, drt-02 and final-01 that of 4b45e63 (drt-01 that of ff5591b), top-06 that of ff5591b,
top-07 that of 8322d3e, grt-top-02 that of bf463f2, and signoff-01 the sign-off settings of
5e71131. Closed targets are marked met, the others open; open items stand in `signoff/pending`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Transit latency, worst frame type and MAC phase | at most 16 cycles | 15 cycles | CI, slice and top benches, run `latency` | met |
| Egress line rate of the slowest port, workload | at least 24.99 Gb/s | slice 25.000, top 24.999 | CI, benches, run `workload` | met |
| Uplink slots filled from local queues, workload | about 40% | 38.2% (top) | CI, top bench, run `workload` | met |
| Testbench runs | all pass, under 40 s of simulation a level | slice 12 of 12 in 9.7 s, top 11 of 11 in 16.4 s | CI, `signoff run --only bench` | met |
| Mutants caught, all modules / control logic | 85% / 70% | slice 96.7% / 100%, top 93.3% / 95% | CI, `signoff run --only mutants` | met |
| Line and branch coverage | 90% | slice 96.4% / 94.9%, top 97.4% / 94.5% | CI, `signoff run --only coverage` | met |
| Cells per slice | about 27,000 (ceiling 54,000) | 81,242 after synthesis, 80,788 placed | CI, synthesis report and floorplan check | open |
| Cells of the top | 15,000 planned (ceiling 30,000) | 20,356 after synthesis of the RTL of 4f36288 (19,308 in synth-03) | synthesis report of run top-06 | met |
| Placed utilization of the slice | 53% at the floorplan | 53.0% | CI, floorplan check | met |
| SLVT share of cells | at most 28% | 23.2% of 80,788 placed | CI, floorplan check | met |
| Scan chains, 16, chip chains within 5% | balanced segments | slice 1,051 to 1,052, chip 6,908 to 6,915 | CI, chain check; run top-06 | met |
| Slice after its clock tree | setup and hold met | setup +0.2 ps at SS, hold -39.4 ps at FF | run cts-03 | open |
| Top placed with the slice's views | placed, flow checks pass | functional setup -2.7 ps at SS; 18 endpoints unconstrained (slice reset pins, chain 13 between slices) | run top-06 | open |
| Top after its clock trees | setup and hold met | setup -121.7 ps at SS, hold -195.3 ps at FF | run top-07 | open |
| Netlist checks: scan shift, four-state reset, BIST through the TAP | all pass | all three pass on the clock tree netlists of this build: no control unknown after reset, chains shift (slice 1,051 to 1,052, chip 6,908 to 6,915 flops), BIST reports the stuck SRAM alone; not yet on final netlists | run netlist-02 | open |
| Routing, GDS and full sign-off of both levels | SIGNOFF PASS | slice: global route without overflow (995 mm); the stock detailed route stalled near 5,000 violations, and the bounded one (three iterations) ended with 5,334 after three. Top: global route without overflow (946 mm) after lower layer derates; its detailed route was killed out of memory beside the slice's. The slice's bounded route reached GDS with 5,334 violations, without the repair stage; partial sign-off runs on it: placement, size, grid, macros, parasitics and corners pass, lvs and electrical fail, power and ir ended in error. No top GDS and no full `signoff run` yet | runs grt-03, drt-01, drt-02, final-01, signoff-01, grt-top-02, drt-top-01 | open |

The slice is about three times the planned cell count, mostly in registers (16,827 scan flops against
the plan's 6,000): the transit FIFO, the downlink buffer, the head cache and the configuration
registers. The clock tree of the slice puts the registers below a clock gate later than the others,
which hold repair cannot absorb within its cap (runs cts-01 to cts-03). The pictures above are
the slice placed with its scan chains stitched (`make doc/slice_placed.png`, run place-04) and the
top of run top-06, with its six slices, the sample bus columns at the edges and in two channels,
and its logic in the south strip (`make doc/top_placed.png`, drawn with the slice's views from the
clock tree stage). The third is the slice's GDS from its bounded route (run final-01).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | Simulation models of the two SRAM macros and the clock gate cell |
| `model/` | Reference model used by the testbenches |
| `tb/` | Slice and top testbenches |
| `sdc/` | Constraints by level and mode (`func`, `shift`, `capture`, `mbist`), and the flow's own |
| `flow/` | Settings and Tcl hooks over OpenROAD-flow-scripts |
| `scripts/` | The floorplan and settings checks, the scan chain check, the chip checks (flat timing, shift IR drop), path reports and the layout pictures |
| `designs/`, `signoff/` | Design descriptions and sign-off configuration of both levels |
| `runs/` | Table of runs and records of the deciding ones |
| `tests/` | Netlist checks (`tests/netlist/`) and the writers of the checks' faulty inputs (`tests/cases/`) |

## Tools

You need OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog and the installed `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` and `signoff run --only coverage` at both
levels, synthesizes the slice and takes it through placement, with the scan chains stitched, and the
flow's checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies) in every mode, traces the scan chains from port to port (`scripts/check_chains.tcl`), runs
`signoff run --early` at both levels, and holds the placed slice and the flow settings to the
floorplan and scan targets with `scripts/check_floorplan.tcl`. Build results go to `build/`, which
you should make a link to a folder outside the checkout.

Other targets: `make slice-place`, `slice-cts`, `slice-grt`, `slice-drt`, `slice-final` (repair on
the routed database, fill and GDS), `slice-abstract` (the routed slice's LEF and Liberty at SS, TT and
FF, one corner a session, from `sdc/cfw_slice_views.sdc`, which leaves out the input drivers),
`slice-early-views` (the same views from the clock tree stage, so that the top can be placed while
the slice routes: give the top targets `SLICE_VIEWS=build/flow/cfw_slice/early`), `top-place`,
`top-cts`, `top-route`, `top-final`, `top-abstract`, `slice-chains`, `top-chains`, `slice-paths`
(worst paths of the placed slice), `floorplan-check`, `bumps` (sign-off's supply feed points from
the top's floorplan), `netlist-checks`, `chip-checks` (flat timing of both levels in every mode at
SS and FF, static IR drop in scan shift, and the top's floorplan, chain and routing layer check),
`check-faults` (each chip check on a faulty input, which it must fail), `pictures`, and `signoff`,
which builds both levels to GDS and their views and runs the full `signoff run` on each, then the
netlist and chip checks. `make` alone builds the hand-off views of both levels into `build/views/`:
GDS, LEF, Liberty at three corners, netlist, SPEF and SDC.
