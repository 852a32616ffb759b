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

![Top GDS](doc/top_layout.png)

The specification is `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst`
(units, clocking, floorplan and the derived sizes). `doc/design_review.rst` keeps the review table and
`doc/verification.rst` the testbenches. *Peony-CFW integration guide* (`doc/integration.rst`)
gives the chip team the hand-off views, pins, ring, clocks, power and test, with the pin orders that
`make pins` generates beside it. Runs that decided something are recorded in `runs/`.

## Status

The design is not signed off: both levels reach GDS and a full `signoff run` in every mode, and
neither passes. The RTL is frozen at commit 4f36288: later RTL changes need a reason from a report,
a review or a failing test. Commits 97daa6d, e3a21aa, da08680 and a1ba6a6 changed the slice's RTL
for failing directed tests (run tests-01), after every layout, netlist and sign-off run named below. Both levels were built from that RTL in the runs named below; each row
names its run, and `runs/` names each run's commit. Rows marked CI come from `make ci` on a clean
clone of commit 4f36288 (24 minutes); clean clones of f702b72 and 10434c6, whose benches changed,
ran it again (runs ci-f702b72, ci-10434c6: 21 and 19 minutes). The layouts come from the flow of commits ff5591b (slice to its global route, top
placement), 8322d3e (top clock trees), 4b45e63 (slice detailed route and GDS) and bf463f2 (top
global route); the top's detailed route and GDS (drt-top-02, final-top-01) and the sign-off runs
come from commits 6681ca5 to f702b72; the top's gate-level runs were repeated with the bench of
10434c6 (run gatesim-top-01). Open items stand in `signoff/pending`, each
with its figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Transit latency, worst frame type and MAC phase | at most 16 cycles | 15 cycles | CI, slice and top benches, run `latency` | met |
| Egress line rate of the slowest port, workload | at least 24.99 Gb/s | slice 25.000, top 24.999 | CI, benches, run `workload` | met |
| Uplink slots filled from local queues, workload | about 40% | 38.2% (top) | CI, top bench, run `workload` | met |
| Testbench runs | all pass, under 40 s of simulation a level | slice 16 of 16 in 5.3 s, top 16 of 16 in 11.1 s, with the benches and RTL of a1ba6a6 | run tests-01 | met |
| Mutants caught, all modules / control logic | 85% / 70% | slice 96.7% / 100%, top 93.3% / 95% | run tests-01 | met |
| Line and branch coverage | 90% | slice 96.4% / 95.3%, top 97.4% / 94.5% | run tests-01 | met |
| Cells per slice | about 27,000 (ceiling 54,000) | 81,237 after synthesis, 88,631 placed (sign-off's count) | run signoff-03 | open |
| Cells of the top | 15,000 planned (ceiling 30,000) | 20,350 after synthesis, 29,170 placed (sign-off's count) | run signoff-top-01 | met |
| SLVT share of cells | at most 28% | slice 23.2%, top 19.1%, chip 21.7% | CI floorplan check; run chip-01 | met |
| Scan chains, 16, chip chains within 5% | balanced segments | slice 1,051 to 1,052, chip 6,908 to 6,915 (0.10% apart) | runs netlist-04, chip-01 | met |
| Top floorplan: channels, margins, pin sides, macro orientation, routing layers | the plan's | all targets met | run chip-01 | met |
| Slice testbench on the slice's synthesized and final netlists, from three random starts and all ones (stands in for sign-off's gatesim) | all runs pass | 96 of 96 | run gatesim-slice-02 | met |
| Netlist checks: scan shift and capture, four-state reset, BIST through the TAP | all pass | all three pass on the chip's final netlist, with 44.8% of scan flops seen to capture (at least 11 in every segment) and a stuck cell in each kind of SRAM reported for its own SRAM alone | run netlist-04 | met |
| Slice routing and GDS | clean | 5,334 router violations after the bounded detailed route, no antenna violation; GDS without the repair stage | runs drt-02, final-01 | open |
| Top routing and GDS | clean | 4,764 router violations after the bounded detailed route, no antenna violation; GDS with the slice's six times | runs drt-top-02, final-top-01 | open |
| Slice timing, routed | setup and hold met in every mode | func setup -210.9 ps at SS, hold -132.6 ps at FF; shift hold -480.7 ps at SS | run signoff-03 | open |
| Top timing, routed (slices by their views) | setup and hold met in every mode | func setup -606.1 ps and hold -291.7 ps at SS; shift setup -1,513.5 ps and hold -483.9 ps at SS | run signoff-top-02 | open |
| Flat timing of both levels | setup and hold met in every mode at SS and FF | misses in all eight: func setup -532.1 ps and hold -292.9 ps at SS; worst setup -1,390.4 ps and hold -483.9 ps in shift at SS | run chip-01 | open |
| Static IR drop in scan shift | slice 0.4%, top 2.0% | slice 0.072% (VDD) and 0.077% (VSS); top 6.7% and 7.7% | run chip-01 | open |
| Sign-off of the slice | SIGNOFF PASS | FAIL: 18 checks pass; gatesim, routing, drc and clocks fail; power, ir, lvs, slack and electrical open | run signoff-03 | open |
| Sign-off of the top | SIGNOFF PASS | FAIL: 19 checks pass; crossings, routing, ir, drc, lvs, clocks, electrical and levels fail; slack open | run signoff-top-02 | open |

The slice is about three times the planned cell count, mostly in registers (16,840 against the
plan's 6,000): the transit FIFO, the downlink buffer, the head cache and the configuration
registers. The first pass bounds detailed routing to three iterations, since the stock router
stalled near 5,000 violations on the slice at about an hour an iteration (runs drt-01, drt-02), and
leaves out the repair stage on the routed database (`ECO=0`), which has not yet run. The
violations that remain are what lvs, drc and routing report, and they short VDD to VSS in places,
which leaves the top's IR figure unreliable. The other causes of the misses, found in these runs: the flow
holds `test_mode` by case analysis, so repair leaves its nets unbuffered (4 to 5 ns of slew); the
registers behind clock gates are clocked late and hold repair stops at its cap; the scan script
keeps synchroniser first stages from a segment's end but not from a change of clock inside it; and
sign-off's gate-level runs of the slice fail on the first ring access, because the gate-level
simulator evaluates the ring node's node-number compare only at time 0 (run gatesim-slice-01, a
tool row in `signoff/pending`). The project's own check, `make slice-gatesim`, stands in for them
and passes (run gatesim-slice-02).

The pictures above are the slice placed with its scan chains stitched (`make doc/slice_placed.png`,
run place-04), the top of run top-06 (`make doc/top_placed.png`, drawn with the slice's views from
the clock tree stage), and the GDS of both levels (`make doc/slice_layout.png`, run final-01;
`make doc/top_layout.png`, run final-top-01).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | Simulation models of the two SRAM macros and the clock gate cell |
| `model/` | Reference model used by the testbenches |
| `tb/` | Slice and top testbenches |
| `sdc/` | Constraints by level and mode (`func`, `shift`, `capture`, `mbist`), and the flow's own |
| `flow/` | Settings and Tcl hooks over OpenROAD-flow-scripts |
| `scripts/` | The floorplan and settings checks, the scan chain check, the chip checks (flat timing, shift IR drop), path reports, the layout pictures, the hand-off views and the pin order tables |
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

Other targets: `make slice-place`, `slice-cts`, `slice-grt`, `slice-drt`, `slice-final` (fill and
GDS; with `ECO=1`, first the repair stage on the routed database, which has not yet run),
`slice-abstract` (the routed slice's LEF and Liberty at SS, TT and FF, one corner a session, from
`sdc/cfw_slice_handoff_views.sdc`, which leaves out the input drivers and leaves `test_mode` free),
`slice-early-views` (the same views from the clock tree stage with `test_mode` at 0, so that the top
can be placed while the slice routes: give every top target `SLICE_VIEWS=build/flow/cfw_slice/early`
then, since the top's floorplan stage hashes the views it was built with), `top-place`, `top-cts`,
`top-route`, `top-final`, `top-abstract`, `slice-chains`, `top-chains`, `slice-paths` (worst paths
of the placed slice), `floorplan-check`, `bumps` (sign-off's supply feed points from the top's
floorplan), `netlist-checks`, `netlist-faults` (each netlist check on a faulty input, which it must
fail), `slice-gatesim` (the slice testbench on the slice's synthesized and final netlists, every run
from three random starts and from all ones, which stands in for sign-off's gatesim check of the
slice; `SLICE_SYNTH_NETLIST` and `SLICE_NETLIST` point it at other netlists), `slice-gatesim-fault`
(the same on a synthesized netlist with one inverted cell, which every run must fail),
`chip-checks` (the top's floorplan, chain and routing layer check, static IR drop in scan shift,
and flat timing of both levels in every mode at SS and FF, each run even when an earlier one fails), `exception-table` (every timing exception of both levels with the
endpoints whose checks it changes, written into *Peony-CFW plan*; name the run with `RUN=`),
`check-faults` (each chip check and the exception table on a faulty input, which it must fail),
`pictures`, and `signoff`, which builds both levels to GDS and their views and runs the full
`signoff run` on each, then the netlist and chip checks; it has not yet run whole from a clean
checkout, only stage by stage in the runs above. `make` alone (`make views`) builds the hand-off
views of both levels into `build/views/`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the
SDC of each mode, and a manifest of sizes, sha256 and source databases. The top's views time the
slices by the routed slice's views, whatever `SLICE_VIEWS` the top was built with. The build in the
runs above placed the top on the early views, and the top's views of run final-top-01 were written
with them; run handoff-01 wrote them again with the routed slice's views. `make pins` writes the pin
order tables of both levels from their final databases into `doc/`.
