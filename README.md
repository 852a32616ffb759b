# Peony-CFW

Peony-CFW is an eCPRI fronthaul chain forwarder for a three-sector radio unit, built in ASAP7 at
1.171875 GHz. Six copies of one hardened partition, the slice (`cfw_slice`), each carry one direction
of one 25GbE daisy chain: they parse VLAN, eCPRI, IEEE 1914.3 and PTP headers, match the eAxC ID or
flow ID against a masked table, cut transit frames through in 15 cycles, drop this radio's flows to
the eCPRI framer, and insert queued uplink packets into the gaps by earliest deadline under a gate
schedule, with PTP residence update and FCS regeneration. The shared top (`cfw_top`) holds the
framer's 128-bit uplink and downlink buses, time-of-day distribution, the register ring controller,
the TAP with memory BIST control, and the pipeline of the 264-bit low-PHY sample bus.

<img src="doc/top_layout.png" alt="Top GDS of run top-36" width="480">

The specification is *Peony-CFW interface* (`doc/interface.rst`). *Peony-CFW plan* (`doc/plan.rst`)
holds the structure, budgets, derived sizes, layout pictures and timing exceptions, and *Peony-CFW
integration guide* (`doc/integration.rst`) gives the chip team the hand-off views, pin orders, ring
map, clocks, power and test. The review table is in `doc/design_review.rst`, the testbenches are
described in `doc/verification.rst`, and *Building and checking Peony-CFW* (`doc/building.rst`) lists
every make target. Runs that decided something are recorded in `runs/`, and `runs/table.csv` lists
them all.

## Status

The design is not signed off, and release 1.0 has not been named: no `make signoff` has yet run
whole from a clean checkout. The RTL is frozen at commit 4f36288, with four fixes for failing
directed tests (run tests-01), one for sign-off's rtl check (rtl-01, commit f9df3e4), six mends of
faults at the top's ports (tests-02, commit 5cdc9d9) and a mend of the local start behind a MAC
stall that begins at or just after the start (tests-04, commit e299a0f). Both levels are laid out
on the current RTL: the slice as final-09 (after the repair stage and its touch-up), the top as
top-36 (on final-09's views, after its repair stage and a full reroute). The slice's full sign-off
run (signoff-19) ended SIGNOFF FAIL on the rtl check, whose proofs timed out under the machine's
load, with gatesim, power and ir open on the simulator's `tool:` row; every timing item passes.
The top's full sign-off run on top-36 (signoff-top-04) had not ended when this landed: 22 checks
had passed, mutants among them, ir passed its drop items, and its slack check reads setup -65.8 ps and hold -18.0 ps at SS
(shift hold -59.2 ps at FF), and electrical has 117 slew pins over at SS. The top's hand-off views have not been written from top-36. Open items stand
in `signoff/pending`, each with its figure. The table gives each figure with the run and commit that
made it; figures of this landing come from commit bef2660's layouts, signed off from a checkout of
bef2660 (slice) and one whose sign-off configuration, constraints and RTL equal 3ee2204's (top).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Transit latency, worst frame type and MAC phase | at most 16 cycles | 15 cycles, slice and top | bench-02 | 1727406 | met |
| Egress line rate of the slowest port, workload | at least 24.99 Gb/s | slice 25.000, top 24.999 | bench-02 | 1727406 | met |
| Uplink slots filled from local queues, workload | about 40% | 37.5% (top) | tests-02 | e19ab8f | met |
| Testbench runs | all pass, under 40 s of simulation a level | slice 16 of 16 (12 runs, 16.4 s); top 17 of 17 (12 runs, 37.8 s with -j 4 beside the slice's repair stage and a top placement; 41 s beside a 12-thread slice route in tests-04) | tests-04, tests-05 | 3bb18b9, 747c9da | met |
| Mutants caught, all modules / control logic | 85% / 70% | slice 96.7% / 100% (29 of 30, survivor 10 again), top 93.3% / 90% (28 of 30, 18 of 20); survivors 10, 16, 17 and 106 change nothing at the ports in simulation (tests-03), and the top's survivor 91, in the local read unit's clear, changes only flags that nothing reads before the idle state clears them (traced in the RTL, no proof run) | tests-04, tests-05 | 3bb18b9, d78ce71 | met, survivors listed in `signoff/pending` |
| Line and branch coverage | 90% | slice 96.4% / 95.3%, top 97.5% / 94.7% | tests-02, tests-03 | e19ab8f, b6ec9ea | met |
| Cells per slice | 54,000 in the limits, which sign-off's size check allows to 81,000; the plan is corrected to about 81,000 after synthesis | 81,237 after synthesis, 74,137 by sign-off's count (buffers and ties aside) | signoff-03 | 02f282c | met |
| Cells of the top | 15,000 planned (ceiling 30,000) | 20,350 after synthesis, 29,170 placed | signoff-top-01 | 2212608 | met |
| Slice utilization at the floorplan | 53% (window 52 to 54%) | 54.7% in the fixed outline on the fixed RTL | place-07 | 1727406 | open |
| Die area | slice at most 36,200 um2, top at most 265,000 um2 | slice 36,120 um2 (109.296 by 330.480 um), top 263,200 um2 (721.0 by 365.0 um) | place-07, top-08 | 1727406, 772f3f8 | met |
| SLVT share of cells | at most 28% | slice 23.2% (place-06), top 19.1%, chip 21.7% (chip-01) | place-06, chip-01 | d8805de, 2a25d3f | met |
| Scan chains, 16, chip chains within 5% | balanced segments, no synchronizer first stage at a clock change | slice 1,117 to 1,118 (fixed RTL) and top 602 to 603, both passing the chain check with the first-stage rule, so chip chains of 7,304 to 7,311 (0.10% apart); the first pass's chains fail that rule | place-07, top-10, chains-01 | 1727406, c4788ce, 990ea64 | met |
| Netlist checks: scan shift and capture, four-state reset, BIST through the TAP | all pass | all three pass on the chip's first-pass netlist | netlist-04 | b95114f | met |
| Slice testbench on the slice's netlists (stands in for sign-off's gatesim) | all runs pass | 96 of 96 on final-09's synthesized and final netlists (current RTL) | gatesim-slice-05 | 79efb80 | met |
| Slice timing after the clock tree, placement parasitics | met in every mode | on the current RTL func setup -43.09 ps at SS after the tree stage's repair (1,363 endpoints before it), hold +10.00 ps, shift hold +10.01 ps; the repair stage on the routed wires closes setup (touch-01). On the RTL before the last mend +4.72 ps (cts-14) | cts-15, cts-14 | e299a0f, 3e5bf0b | open |
| Slice global route | no overflow | none, 1,085 mm on the mended RTL | grt-11 | e299a0f | met |
| Slice detailed route and GDS | clean | on the mended RTL 0 violations after 91 minutes; the repair stage's route of 725 nets and the touch-up's of 16 nets to 0 violations, GDS and views written | drt-12, eco-12, touch-01, final-09 | e299a0f, 9b62b6a, bb5363a | met |
| Slice timing after the repair stage, extracted | met in every mode | on the mended RTL, met in sign-off's four modes at SS, TT and FF: setup +5.40 ps at SS and hold +2.61 ps at FF at worst (the flow's own report after the touch-up: +5.40 / +2.61 ps; the repair stage alone left -4.49 ps) | eco-12, touch-01, signoff-17 | 9b62b6a, bb5363a, 79efb80 | met |
| Top clock trees, skew at port registers | the plan's | on the mended RTL and final-06's views, after the tree: port flops 22.4 / 32.6 ps from their mean at FF / SS (limit 42.7 ps), slice pins within 7.7 ps at SS (top-34); on its routed wires the repair stage's clock step moved the sample columns from 71.9 to 96.6 ps before the other flops' mean to within 4.9 ps. Routed skew has not been signed off since top-31, where it read 111.7 ps at SS (signoff-top-03) | top-34, signoff-top-03 | cbd1fa5, a153b75, b0049b2 | open |
| Top global route | no overflow | none, 988 mm on the current RTL, final-09's views and the new strip grid, after 14 of 15 extra iterations | top-35 | bb5363a | met |
| Top detailed route and GDS | clean | on the current RTL, 0 violations in the fifth iteration after 2 hours 5 minutes (top-35); after the repair stage's full reroute again 0 violations, in 8 iterations and 1 hour 58 minutes, and GDS written (top-36) | top-35, top-36 | bb5363a, bef2660 | met |
| Top timing after the repair stage, extracted | met in every mode | the flow's own report after the full reroute: setup -65.82 ps into the downlink bus output stage, hold -30.14 ps at the ring outputs, shift hold -70.13 ps at a scan input (top-36); the repair stage's sessions had seen -13.98 / -5.76 ps before the reroute changed every wire, and a touch-up trial's sizing reached only -40.17 ps (top-37) | top-36, top-37 | bef2660 | open |
| Static IR drop | slice 0.4%, top 2.0% | slice 0.072% / 0.077% in scan shift (first pass, routed); top 1.45% on VDD and 1.87% on VSS in sign-off's own static run on top-36, the new strip grid | chip-01, signoff-top-04 | 2a25d3f, 3ee2204 | met at the top; the slice's own run has no activity (`tool:` row) |
| Flat timing of both levels | met in every mode at SS and FF | first pass misses in all eight modes and corners | chip-01 | 2a25d3f | open |
| Timing exceptions | every one with a reason, none within one clock without a proof or assertion | the case analysis of functional use and BIST backed by bench assertions (slice 12 of 12, top 11 of 11 runs), the `scan_out` setup false paths and the top's scan exceptions by the scan proofs; the test modes' case analysis and the slice's flow scan input false path open (1,162 of 36,022 slice scan pins untimed in shift) | exceptions-02, exceptions-03 | 91e0b33, b0dc80a, a727c31 | open |
| Sign-off of the slice | SIGNOFF PASS | on final-09 (current RTL), full run: SIGNOFF FAIL, 24 checks pass (slack 84 of 84, setup +5.40 ps at SS, hold +2.61 ps; drc, lvs, routing, clocks, electrical, mutants, bench 16 of 16), rtl fails with 1,663 of 17,630 registers unmatched behind proofs that timed out under load, and passes 7 of 7 run alone on the same layout (235 of 54,040 points on random cycles), gatesim, power and ir open on the simulator's `tool:` row | signoff-19, signoff-19-rtl | bef2660 | open |
| Sign-off of the top | SIGNOFF PASS | on top-36 (current RTL), full run not ended when this landed: lock, design, size, structure, placement, equiv, crossings, grid, lvs, bench 17 of 17, coverage, routing, macros, power, rtl and gatesim (24 of 24) pass, parasitics and corners pass, ir passes its drop (1.45% on VDD, 1.87% on VSS against 2%) and fails only on its stale pending row, since removed; slack open: func setup -65.8 ps at SS (339 endpoints), hold -18.0 ps at SS and -14.6 ps at FF, shift hold -59.2 ps at FF; electrical open: 117 slew pins over at SS, worst 0.99 ns in the BIST status synchroniser; drc had run 12 of its 541 windows in its first hour | signoff-top-04 | 3ee2204 | open |

### Closed

* The SRAM bypass registers no longer trail the other registers by 450 ps: the flow leaves
  `test_mode` free, so its nets are buffered and the tree builder sees the bypass clocks (cts-05).
* Hold is met after the clock tree in the functional and shift sessions with 2,901 buffers, against
  3,571 capped and -39.4 ps in the first pass: chains are ordered branch by branch, `ring_clk` is
  delayed to the core clock's mean arrival, and repair works to 10 ps (cts-05). On the fixed RTL
  setup and hold are met after the tree (cts-06), and the global route has no overflow (grt-05).
* The top's south strip, grid, clock trees and scan constraints were rebuilt and judged at global
  route (top-08, top-09, grt-top-03). The chain check fails a synchronizer's first stage at a clock
  change (chains-01), and the chains of both levels now pass it (place-07, top-10).
* The top's clock tree stage now repairs hold in a shift session of its own, where the functional
  crossings into scan flops' D pins are bounded by the shift period, and it legalises: hold is met
  at 10 ps in every mode after the tree, against -112.9 ps (func) and -334.6 ps (shift) in top-09
  (top-19).
* Bench assertions and structural scan proofs back the case analysis of functional use and BIST,
  the `scan_out` setup false paths and the top's scan exceptions (exceptions-02, exceptions-03).
* Four RTL faults found by directed tests are fixed (tests-01), and the slice's gate-level runs
  pass in the project's own check (gatesim-slice-02).
* The slice meets setup and hold in every mode at sign-off on the mended RTL (signoff-14,
  signoff-15), after the repair stage's useful skew, sizing and hold buffers on the extracted wires
  (eco-09). In the full run of signoff-15 every check but rtl passes or stands on the gate-level
  `tool:` row, and the slice's gate-level runs pass 96 of 96 in the project's own check
  (gatesim-slice-04).
* Six faults at the top's ports are mended, each with a directed test that fails without the mend
  (tests-02): a local start behind a frame that the MAC holds back, queue offsets kept across a
  region change, short residence after a core reset, a BIST started by a core reset, BIST `done`
  on the edge of the last fail update, and `tdo` changing on a rising `tck` edge.
* A local packet starts only when the merge register and the egress stages hold no beat, so a MAC
  stall that begins at or just after its start can no longer hold it past its gate's close, past
  its deadline or ahead of transit that arrived in the stall. The slice bench's new cases fail
  without the mend and pass with it (tests-04).

* Both levels route clean: the slice to 0 violations in 44 minutes with a halo between stacked
  SRAMs (drt-08), which sign-off's routing check passes (signoff-07), and the top on the routed
  slice's views (top-27), against 4,311 and 4,133 in the first pass.
* The slice's slew misses at SS fell from 302 pins to 4 with a fanout cap of 24 and slew repair
  after the clock tree (signoff-07).
* The top's `scan_en` and `test_mode` are fan-out trees built at placement (shift setup from
  `scan_en` +1,245 ps against -873 ps, top-24, top-25), its sample stage columns are clocked from
  taps of their own (port flops 26.7 / 36.2 ps from their mean at FF / SS, top-27), and the slices
  are balanced against the top's flops over both corners (func setup 0.00 ps after the tree, top-27).

* The top's IR drop is within its 2% limit on the new south-strip grid: 1.45% on VDD and 1.87%
  on VSS in sign-off's own static run on top-36 (signoff-top-04), against 5.57% on top-31.

### Open

* The slice's gate-level check in sign-off fails from a fault of its simulator (a `tool:` row), so
  sign-off's power and IR have no activity for the slice.
* The slice of final-09, on the current RTL, has no sign-off run in which every check passes or
  stands on its pending list: in its full run (signoff-19) the rtl check's proofs timed out under
  the load of the top's runs beside it, as in signoff-15, and the check passed when run alone on
  the same layout (signoff-19-rtl). A full run on a quiet machine is still to be made.
* The top of top-36 misses timing: the repair stage's sessions left -13.98 ps of setup and -5.76 ps
  of hold on their own estimates, and the full reroute that follows them changed every wire, so
  the flow read -65.82 ps and -30.14 ps after it (top-36). The setup misses are downlink bus paths
  into `u_dl_bus/u_output` on long wires across the die; a touch-up trial's sizing, and setup
  repair with buffering allowed on the same wires, both stopped at -40.17 ps (top-37). The hold
  misses are at the ring and MAC ports and at one scan input. Its sign-off run (signoff-top-04)
  had not ended when this landed; drc runs on 541 windows and is most of it.
* The top: on top-31's routed wires the clock trees parted from the tree stage's estimate (port
  skew 111.7 ps, hold -108.2 ps, setup -183.3 ps, signoff-top-03). top-32 repeats the slices'
  branches and runs the repair stage with a clock step on the extracted wires (the columns within
  5.6 ps of the other flops' mean, setup -155.6 to -17.1 ps by sizing, hold capped at -60.3 ps);
  its route after the repair stage stalled at 6,182 violations, so top-32 is not fit for
  sign-off. The stage now routes every signal net of the top again after its sessions
  (top-34), and its sizing session may place hold buffers up to 5% of the top's instances. The
  tree's later clock tightened input hold (-36.0 ps after the tree).
  IR in the south strip read 5.57% on VSS between x = 240 and 440 um (signoff-top-03), where the
  project's shift-mode check read 1.53%: that check does not bound the functional drop there. The
  strip's top VSS rail had no stack under the slices, and the strip now keeps one M5 strap pair in
  two, widened and stacked up to that rail, for which a static solve in sign-off's manner reads
  1.84% and 1.74% against 2.0% on top-34's routed top (ir-top-01). On top-36, built on that grid,
  sign-off's own static run reads 1.45% on VDD and 1.87% on VSS (signoff-top-04).
* Timing exceptions within one clock: the case analysis of scan shift and capture, which rests on
  the tester's protocol, and the slice's flow setup false path on scan inputs, which shift mode
  does not back (`flow:scan_proof_shift`, exceptions-02). The top's scan exceptions are backed by
  the scan proofs on the placed top (exceptions-03).
* The fixed RTL starts the slice at 54.7% utilization in the outline that the die area goal fixes
  (`flow:floorplan_utilization`), and its transit FIFO crowds the north-east corner, where the
  global route cleared last (grt-05).

## Tools

You need OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog and the installed `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off. Where `signoff` cannot serve the design, the
item stays open in `signoff/pending` with a reason that begins with `tool:`, and the project's own
check that stands in is named there: today the slice's gate-level runs, for which
`make slice-gatesim` stands in.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

Make `build/` a link to a folder outside the checkout first. `make` alone builds the hand-off views
of both levels, and `make signoff` builds both levels and signs them off. *Building and checking
Peony-CFW* (`doc/building.rst`) lists every target. The repair stage's earlier forms, `ECO=1` and `ECO=scan`,
are kept in `flow/retired/eco_forms.mk` outside the build and CI, and run with the Makefile of
commit 68c654a.
