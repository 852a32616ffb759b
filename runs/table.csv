run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
standin-01,cfw_slice stand-in,place,,,,0.19,,8389,flow check: 3312 supply pins off their nets after placement
standin-02,cfw_slice stand-in,place,,,,0.19,,8389,global_connect after detailed placement and rows inset from the die edge: flow and floorplan checks pass
standin-03,cfw_slice stand-in,early,,,,,,,signoff early fails with set_clock_groups alone: crossings unbounded
standin-04,cfw_top stand-in,place,,,,,,,flow check: 28 unconstrained endpoints at slice reset pins and scan_out; grid without terminals
synth-01,cfw_slice,synth,,,,,,19234,"MATCH_ENTRIES 32: 99,689 cells, 18,135 flops"
synth-02,cfw_slice,synth,,,,,,18933,"MATCH_ENTRIES 24: 97,181 cells, 17,795 flops"
place-01,cfw_slice,place,-184.5,-3351.8,,,,20272,"first full placement at 0.853 ns, SS with OCV, scan flops and clock gates: 52.5% utilization, SLVT 19.0%; worst paths start at the unregistered timebase and tod ports"
check-01,cfw_slice,floorplan-check,,,,,,,"fails on MAX_ROUTING_LAYER=M7 as it should, passes on the flow's settings"
early-01,cfw_slice,early,,,,,,,"signoff --early on place-01 with the proposed port entries: lock, placement, exceptions, constrained, sdc pass"
early-02,cfw_top,early,,,,,,,"signoff --early on the top netlist with a cfw_slice macro entry: lock, exceptions, constrained, sdc pass"
place-02,cfw_slice,place,-4.1,-5.1,-1.0,1.10,0,19013,"time inputs registered, 80,869 cells, 109.296 x 330.480 um, 53.0% placed, SLVT 23.0%; flow checks pass in all four modes"
early-03,cfw_slice,early,,,,,,,"signoff --early on place-02 with the proposed port entries: lock, placement (taps), exceptions, constrained, sdc pass"
check-02,cfw_slice,flow gate,,,,,,,"fails on a misspelled port in the functional constraints; passes all four modes on the real ones"
top-01,cfw_top,place,-5848.9,,,1.17,,,"die 744.3 x 373.7 um; slack from the placed slice views, whose clock is unbuffered: repair stopped, top repairs no setup until the slice has a clock tree"
top-02,cfw_top,global place,,,,1.18,,,"die 721.0 x 360.7 um, aspect 2.00, slice supply pins on whole M5 straps; detailed placement and flow gate unfinished at the time of the record"
place-03,cfw_slice,place,-6.1,-22.2,,,,18983,"slice supply pins on whole M5 straps, before scan stitching; flow checks pass in all four modes"
cts-01,cfw_slice,cts,-31.6,,-38.2,,,19711,"stock tree: registers 380 to 478 ps at SS, gated ones about 100 ps late; hold repair stopped after 11,300 buffers"
synth-03,cfw_top,synth,,,,,,,"19,308 cells (17,982 without buffers and ties), from 52,219: clock-gated bus stages, 9 stages a bus, tod pipeline without resets"
place-04,cfw_slice,place,1.8,0.0,-3.5,,,19071,"scan chains stitched after the first placement: 16 chains of 1051 to 1052 flops, 18 lockups; SLVT 22.1% of 80,652 cells; flow, chain and floorplan checks pass"
top-03,cfw_top,place,-207.1,-2638.7,,,,,"slice views from cts-01; sample bus stages pulled off their edges, 28 scan_out endpoints unconstrained (pre-scan views); chains pass"
cts-02,cfw_slice,cts,0.2,0.0,-54.4,,,,"scan-stitched slice; SI and SE pins out of setup repair; hold repair stopped at its cap after 3,566 buffers"
top-04,cfw_top,place,-193.7,-1606.7,,,,,"slice views from cts-02; inclusive regions for the sample stages ignored by global placement; 13 unconstrained endpoints (scan_out[2], slice reset pins); chains pass"
top-05,cfw_top,place,,,,,,,"exclusive regions for the sample stages: global placement held them, detailed placement failed (DPL-0036) on port buffers inside the fences; fences removed"
grt-01,cfw_slice,global route,-84.6,,,0,,,"M2 to M5, no overflow after extra iterations, 991 mm; setup -84.6 ps with global route parasitics; repair swung between -37 and -81 ps over 1,160 passes and was stopped, no routed database"
cts-03,cfw_slice,cts,0.2,0.0,-39.4,,,,"rebuilt from commit 4f36288 by its CI run; -balance_levels gave the same tree; hold repair stopped at its cap after 3,571 buffers"
grt-02,cfw_slice,global route,,,,0,,,"slice of cts-02 routed globally without repair at global route (SKIP_INCREMENTAL_REPAIR): no overflow, 991 mm; its detailed route was cut off unfinished"
grt-03,cfw_slice,global route,,,,0,,,"slice of cts-03, no repair at global route: no overflow, 995 mm, 13.5 minutes on 8 threads; M3 62% used"
top-06,cfw_top,place,-2.7,,,,,,"slice views from cts-03 without input drivers; sample stages fixed level with their pins before global placement; 18 unconstrained endpoints (slice reset pins, chain 13 hops between slices)"
top-07,cfw_top,cts,-121.7,,-195.3,,,,"stock trees on top-06; slices scan_en and scan_in out of setup repair; registers 465 to 930 ps at FF, hold repair stopped at its cap after 1,842 buffers; tighter clusters failed DPL-0036"
drt-01,cfw_slice,detailed route,,,,,5334,,"stock detailed route of grt-03 on 8 threads: 40,445 / 6,618 / 5,334 violations after iterations 0 to 2, about an hour each, 35 GB; stopped in iteration 3, no database"
grt-top-01,cfw_top,global route,,,,500,,,"25% derate: about 500 tiles one track over in the south strip after 25 extra iterations; the router then looped on clock net rules and was stopped"
grt-top-02,cfw_top,global route,,,,0,,,"layer derates 15% on M2 to M5 and 5% on M6 and M7 set before global routing, clock spacing rules off: no overflow after 15 extra iterations, 946 mm"
drt-top-01,cfw_top,detailed route,,,,,14715,,"three-iteration bound on 5 threads beside the slice: killed out of memory at 80% of iteration 0 (14,715 violations), 12.6 GB beside the slice's 35 GB"
netlist-02,both,netlist checks,,,,,,,"on the clock tree netlists of cts-03 and top-07: four-state reset passes on RTL and netlist, all chains shift (chip 6,908 to 6,915), BIST through the TAP finds the stuck bit alone"
drt-02,cfw_slice,detailed route,,,,,5334,,"bounded detailed route of grt-03 on 10 threads: 40,445 / 6,618 / 5,334 violations after iterations 0 to 2, 2 h 23 min, 36 GB; no antenna violations"
final-01,cfw_slice,gds,,,,,5334,,"drt-02 filled and streamed to GDS without the repair stage on the routed database; no routed timing figure"
signoff-01,cfw_slice,partial sign-off,,,,,,,"--only runs on final-01: placement, size, grid, macros, parasitics, corners pass; lvs 6 of 7, electrical 13 of 25; power and ir ended in error; the rest did not finish"
ci-4f36288,both,CI,,,,,,,"clean clone of 4f36288, empty HOME: .ci/run passed in 23.5 minutes (benches, mutants, coverage of both levels, slice through placement, chain, early and floorplan checks)"
views-02,cfw_slice,views,,,,,,,"routed slice's views written with test_mode free (sdc/cfw_slice_handoff_views.sdc): scan_out[13] gets its arc, 963 ps from the falling core_clk edge at SS"
drt-top-02,cfw_top,detailed route,,,,,4764,,"bounded detailed route of grt-top-02 alone on 10 threads: 23,628 / 5,444 / 4,764 violations after iterations 0 to 2, 1 h 26 min, 15.3 GB; no antenna violations"
final-top-01,cfw_top,gds,,,,,4764,,"drt-top-02 filled and streamed to GDS with the slice's GDS of final-01, without the repair stage; top views written with the slice's early views"
netlist-03,both,netlist checks,,,,,,,"on the final netlists of final-01 and final-top-01: four-state reset passes, all chains shift (chip 6,908 to 6,915), BIST through the TAP finds the stuck bit alone"
signoff-02,cfw_slice,sign-off,-210.9,,-480.7,,95,13963,"full run on final-01: FAIL, 15 passed; gatesim, rtl, structure, crossings, routing, drc, clocks failed; power and ir errors (workload failed on the netlist)"
signoff-top-01,cfw_top,sign-off,-1513.5,,-483.9,,2367,5759,"full run on final-top-01: FAIL, 16 passed; gatesim (seed 2), equiv, rtl, crossings, routing, ir, drc, lvs, clocks, electrical, levels, record failed; 20.99 mW"
signoff-03,cfw_slice,sign-off,-210.9,,-480.7,,95,13963,"second full run with --record: FAIL, 18 passed; gatesim, routing, drc, clocks failed; power, ir, lvs, slack, electrical open"
chip-01,both,chip checks,-1390.4,,-483.9,,,,"top floorplan check all met; shift IR slice 0.072/0.077% pass, top 6.7/7.7% fail; flat timing misses in all 8 modes and corners (func and mbist rerun after the port fix)"
ci-f702b72,both,CI,,,,,,,"clean clone of f702b72, empty HOME: .ci/run passed in 21.4 minutes beside two sign-off runs"
signoff-top-02,cfw_top,sign-off,-1513.5,,-483.9,,2367,5759,"second full run with --record: FAIL, 19 passed; crossings, routing, ir, drc, lvs, clocks, electrical, levels failed; slack open; gatesim, equiv, rtl now pass"
gatesim-top-01,cfw_top,gate-level,,,,,,,"signoff run --only gatesim on final-top-01's netlists with the bench of the 1 ps reset edge and the third-edge check: 22 of 22 pass in 173 s"
ci-10434c6,both,CI,,,,,,,"clean clone of 10434c6 (top bench with the 1 ps reset edge), empty HOME: .ci/run passed in 19.3 minutes"
handoff-01,both,views,,,,,,,"hand-off scripts on final-01 and final-top-01: top views rewritten with the routed slice views of views-02, 26 files with manifest (1,202 MB, SPEF at SS, TT and FF from one extraction), pin tables of both levels; make views not run"
chains-01,both,chain check,,,,,,,"chain check with the first-stage rule on the first pass placed databases: fails slice chain 1 (ring acknowledge synchronizer after scan_in) and top chains 1, 9 and 11 (mbist status synchronizer), which the old check passed"
netlist-04,both,netlist checks,,,,,,,"chip netlist of final-01 and final-top-01, checks of b8e8a6b: shift and six captures pass (chains of 6,908 to 6,915, 44.8% of scan flops seen to capture, at least 11 in every segment), four-state reset passes, BIST names a stuck cell in a queue bank and in a descriptor SRAM alone; each check fails on its bad input (make netlist-faults)"
gatesim-slice-01,cfw_slice,gate-level,,,,,,,"signoff run --only gatesim on signoff-03's netlists: 0 of 24 with the benches of f9001e3 and of d0ebcb3 (power-up beats no longer judged: 24 runs with cycle-1 errors before, 0 after); every run's first ring access unanswered because Verilator 5.046 evaluates the ring node's node-number compare only at time 0 (tool row); with a constant core clock period in a copy of the bench 48 of 48 runs pass on each netlist; RTL bench 16 of 16"
exceptions-01,both,exceptions,,,,,,,"48 slice and 66 top exceptions in the sign-off modes, 62 and 86 with the flow: every crossing ends at a synchronizer, a held field or a scan hop; five kinds within one clock open (scan_out setup, test_mode, scan_en, bist_run, flow scan inputs); the fault case fails as it must"
place-05,cfw_slice,place,-15.3,-118.9,,,,,"outline fixed at 109.296 x 330.480 um, test_mode and scan_en free in the flow, padding 1 site in global placement and legalisation: overflow estimate 277 (525 with 2 sites, 239 without), HPWL 658 mm; chain and floorplan checks pass"
cts-04,cfw_slice,cts,-23.5,-430.1,-48.3,0,,,"bypass branches balanced (218 to 308 ps against 686 to 707 ps in cts-03); hold repair filled its 10% cap (8,976) and the shift session its 3% (2,962) on chain hops between branches and ring-to-core crossings (ring 186 ps, core 475 ps); global route 1,074 mm without overflow, stopped at the padding check"
place-06,cfw_slice,place,1.5,0.0,,,,,"chains ordered branch by branch within each domain: overflow estimate 264, HPWL 672 mm; chain and floorplan checks pass"
cts-05,cfw_slice,cts,-7.6,-126.0,10.0,,,,"ring_clk delayed 18 buffers to the core's mean arrival (189 to 494 ps); hold to 10 ps: 2,849 buffers, then 52 in shift (48 endpoints, -61.9 ps before); no cap reached"
grt-04,cfw_slice,global route,,,,0,,,"tree of cts-05, no repair at global route: no overflow after two rounds of extra iterations (the second with the clock nets' spacing rules dropped), 1,059 mm, M3 66%, 9.9 minutes; the last overflow sat at the transit FIFO's word clocks in the north-east corner (x 90 to 100 um, y 260 to 300 um)"
tests-01,both,function,,,,,,,"directed tests of four weak points (1fbf91f) and RTL fixes for the three that failed (97daa6d, e3a21aa, da08680, a1ba6a6); signoff --only bench, mutants, coverage: slice 16 of 16 (5.3 s), 96.7 / 100 %, 96.4 / 95.3 %; top 16 of 16 (11.1 s), 93.3 / 95 %, 97.4 / 94.5 %"
gatesim-slice-02,cfw_slice,gate-level,,,,,,,"make slice-gatesim of 8f36749 on signoff-03's netlists: 96 of 96 runs pass (12 runs from seeds 1 to 3 and all ones on the synthesized and final netlists) with the core period compiled as CORE_PERIOD_NS, which leaves all 48 RTL runs' output and core_clk edges unchanged; 92 gate-level logs equal the RTL's; without the define 0 of 96 pass; an inverted mac_tx_tvalid driver fails 48 of 48; 530 s"
top-08,cfw_top,place,,,,0,,,"south strip 30.24 um (TOP_SOUTH on make's command line, die.mk still 25.92), 12.8 um mesh, one M5 strap pair in four under the slices, test_mode free in the flow; placed tops routed globally at 25%: 25.9 um 3,057 overflow (first pass 3,444), 30.24 um none after 6 extra iterations; sign-off's early run passes constrained, exceptions and sdc"
top-09,cfw_top,cts,0.0,0.0,-112.9,,,,"top's own clock script on top-08: sample columns on taps, slice branches, balanced to the views' shortest clock tree path at FF (7 ps); port registers 50.3/35.2 ps from their mean at SS/FF (limit 42.7), sample stages 32.6/16.5; hold repair stopped at its cap after 1,846 buffers; shift IR 0.977% VDD and 1.534% VSS, placed"
grt-top-03,cfw_top,global route,,,,0,,,"flow's do-grt on top-09 at 25% on M2 to M7, clock spacing rules off: no overflow after 14 extra iterations (1,236 tiles after 5, 33 in the strip), 966 mm; no detailed route"
bench-02,both,function,,,,,,,"signoff run --only bench on the merged benches and RTL of 1727406: slice 16 of 16 (line rate 25 Gb/s, transit latency 15 cycles), top 16 of 16 (24.999 Gb/s, 38.2% local uplink, 15 cycles)"
place-07,cfw_slice,place,0.2,0.0,,,,,"RTL of tests-01 in build/flow2: 84,742 cells, 18,146 registers, chains of 1,117 to 1,118; starts at 54.7% in the fixed outline (open, flow:floorplan_utilization); overflow estimate 492, HPWL 694 mm"
cts-06,cfw_slice,cts,0.2,0.0,10.0,,,,"tree of place-07: ring_clk 18 delay buffers (167 to 472 ps), 3,179 hold buffers, shift session 55 buffers for 55 endpoints (-64.3 ps); no cap reached"
drt-03,cfw_slice,detailed route,,,,,40897,,"grt-04 routed without an iteration bound on 8 threads: 40,897 violations after iteration 0 in 32.5 minutes (M2 end-of-line keep-outs 10,233, M2 recheck 5,631, M3 spacing 3,239), 32 GB; killed by the kernel for memory 15 minutes into iteration 1 when a CI run was started beside it; no database"
grt-05,cfw_slice,global route,,,,0,,,"tree of cts-06 (fixed RTL): no overflow after five rounds of extra iterations, each dropping the spacing rules of more clock nets, 1,087 mm, M3 68%, 33 minutes; the overflow that remained longest sat in the north-east corner (x 80 to 100 um, y 280 to 320 um), where 3,677 transit FIFO cells stand at 57% density"
ci-6620036,both,CI,,,,,,,"clean clone of 6620036 (fixed RTL, second-pass flow, top constraints guarded for the synthesized netlist), empty HOME: .ci/run passed in 22.6 minutes; the floorplan check reports the slice start utilization of 54.7% as open"
place-08,cfw_slice,global place,-19.2,-297.2,,,,,"experiment on place-07's floorplan (3 threads, not kept): a partial placement blockage at 45% over the north-east corner (32 by 60 um) lowered the placer's routing overflow estimate from 492 to 434 but lengthened HPWL from 694 to 719 mm and left setup at -19.2 ps after placement repair"
top-10,cfw_top,place,0.0,0.0,,,,,"top of the merged second-pass flow on the early views of cts-06 (fixed RTL), 4 threads: tck's first stages moved from chain 9 to chain 10 by the scan script, 16 chains of 602 to 603 with 39 lockups, chain check with the first-stage rule passes; setup met after placement repair; the flow check still counts 12 unconstrained slice reset pins (flow:top_constrained)"
ci-flow-c4788ce,cfw_slice,CI flow part,,,,,,,"make ci-flow on a clean clone of c4788ce (scan script with the first-stage move), empty HOME: slice placed and stitched (16 chains of 1,117 to 1,118), chain check, early runs of both levels and floorplan check (utilization open as listed) pass in 16.7 minutes; the function checks of ci-6620036 are unchanged by that commit"
drt-04,cfw_slice,detailed route,,,,,8364,,"grt-05 (fixed RTL) routed without an iteration bound on 8 threads, alone but for a top run on 4: 42,145 violations after iteration 0 (31 minutes), 8,364 after iteration 1 (about 43 minutes), against 40,445 and 6,618 in the first pass's drt-02; 36 GB; still running when recorded"
top-11,cfw_top,cts,-61.1,-12111.6,,,,,"top clock tree of the merged flow on top-10, 4 threads: hold repair under the 10 ps margin left -61.1 ps at a sample stage's scan input after 1,052 buffers, and legalisation then failed on 3 hold buffers (DPL-0036), so no database; port flops at FF within 38.8 ps of their mean on ring_clk, slice-facing flops 109.5 ps of skew at SS on core_clk"
ci-aa635bd,both,CI,,,,,,,"clean clone of aa635bd on a new Debian 13.6 machine, empty HOME: .ci/run passed in 43.3 minutes with the slice flow running beside it on 8 threads (22.6 minutes alone in ci-6620036); every check of ci-6620036 passes again, and the floorplan check lists the slice utilization of 54.7% as open"
rebuild-01,cfw_slice,detailed route,0.18,0.0,10.0,0,42145,,"the slice of aa635bd rebuilt from an empty build folder on the new machine, 8 threads: synthesis 7 minutes, floorplan and placement 37 minutes, clock tree with the shift session 76 minutes (3,179 and 55 hold buffers, setup +0.18 ps, hold +10.0 ps, as cts-06), global route 1,086,690 um with no overflow (as grt-05), and the detailed route's iteration 0 42,145 violations in 84 minutes (as drt-04); the route was still running when the session's work was landed, so no later iteration or database is in this record"
exceptions-02,both,exceptions,,,,,,,"checks behind the exceptions within one clock: make bench-modes passes slice 12 of 12 and top 11 of 11 runs with test_mode and scan_en at 0 and bist_run held through BIST; make scan-proof passes on the placed slice (17,882 scan flops, 258 clock gates, 18 lockups, 16 scan outputs); make scan-proof-shift fails, 1,162 of 36,022 slice scan pins untimed in shift at the SRAM bypass gates; both fault cases fail as they must; no placed top, and doc/exceptions.rst not regenerated"
exceptions-03,cfw_top,scan proof,,,,,,,"scan proofs of a727c31 on a top placed from 62b0482 on the early slice views: scan-proof passes on both levels (top 9,633 scan flops, 44 clock gates, 39 lockups, 16 scan outputs), scan-proof-shift passes on the top (19,310 of 19,310 scan pins timed in shift) and fails on the slice as in exceptions-02; the top's scan exceptions are backed but for capture"
top-12,cfw_top,cts,0.0,0.0,-61.1,,,,"top-11 again on the rebuilt slice's early views (18:54 UTC) with the shift constraints of f1f792f, 4 threads: 1,052 hold buffers, -61.06 ps held at u_sample_mid1/q[6]/SI, DPL-0036 on three hold buffers of MAC inputs that repair put at their ports on the north edge over slices 0 and 2, 26 to 34 um from any row (database kept on failure); channels and margins 6 to 11% used; port registers 35.0/46.3 ps from their mean at SS/FF, slice-facing skew 109.5/59.8 ps; u_sample_in 46.7 ps after the core flops' mean at FF and 13.3 ps before it at SS; the stage takes 7 minutes once the constraints are read once and the arrival report reads no path tags"
top-13,cfw_top,cts,-20.3,-39.0,-87.7,,,,"four taps a sample column on top-12's placement: port registers 55.8/27.1 ps at SS/FF, sample stages 39.0/20.5 ps, taps of a column up to 67 ps apart at SS; setup repair left -20.3 ps on sample bus hops, hold repair reached its cap (4,624 buffers); stopped before the shift session; not kept"
top-14,cfw_top,cts,,,,,,,"CTS_BUF_DISTANCE=50 with a tap a column on top-12's placement: every group wider (port registers 53.9/59.4 ps at SS/FF, all flops skew 134.0/95.3 ps); stopped before repair; not kept"
top-15,cfw_top,cts,-135.6,,10.0,,,,"top-12 with the cells that repair leaves outside the core moved beside the cell they feed (847): legalisation passes; flow session setup met, hold -61.06 ps; shift session 480 endpoints, 494 buffers, hold +10.0 ps; on the stage's database func, capture and mbist read setup -135.6 ps (MAC and sample_in inputs, delay cells that the shift session took without the flow's dont-use list) and hold +10.0 ps, shift reads setup -873.2 ps (scan_en buffered as a 20-stage chain in placement) and hold +10.0 ps"
top-16,cfw_top,cts,,,,,,,"-balance_levels through CTS_ARGS on top-12's placement: the tree the same as top-15 to 0.1 ps; stopped; not kept"
top-17,cfw_top,cts,0.0,0.0,-57.0,,,,"two taps a sample column on top-12's placement: port registers 42.6/31.0 ps at SS/FF (limit 42.7), sample stages 28.9/21.0 ps, slice-facing skew 110.8/73.3 ps; hold repair reached its cap (4,624 buffers) with -92.1 ps held at a scan input; the shift session stopped at -68.8 ps at a scan input and failed legalisation on three hold buffers, so no database"
top-18,cfw_top,cts,-113.3,,9.1,,,,"two taps a sample column with the hold steps of 80d86dd in both sessions: scan inputs met in seven rounds, hold repair then held u_sample_in/q[230]/D at -64.3 ps and reached its cap (4,694 buffers, -31.8 ps); the shift session met hold with 50 buffers and legalised; on the stage's database func, capture and mbist read setup -113.3 ps (mac_tx_tready through five hold buffers, local_ul_tvalid) and hold +9.1 ps, shift setup -691.5 ps (scan_en chain); port registers 42.6/31.0 ps at SS/FF"
top-19,cfw_top,cts,-52.3,,10.0,,,,"clock tree stage of 9ab2390 (a tap a column, hold steps in both sessions, shift constraints of f1f792f) on top-12's placement: functional session 979 hold buffers after the scan input rounds, setup met, hold -50.1 ps at a sample_in input; shift session 413 endpoints, 892 buffers, hold +10.0 ps; on the stage's database func, capture and mbist read setup -52.3 ps (113 endpoints at mac_tx_tready, local_ul_tvalid, local_dl_tready and sample_in inputs, after the shift session's buffers) and hold +10.0 ps, shift setup -873.2 ps (scan_en chain from placement) and hold +10.0 ps; port registers 35.0/46.3 ps at SS/FF from their mean, slice-facing skew 109.5/59.8 ps"
cts-07,cfw_slice,cts,0.18,0.0,10.0,,,,"clock tree stage of 8cb65f5 (scan input buffers ahead of hold repair, cells outside the core moved in, dont-use list in the shift session) on place-07's placement, 8 threads: 1,263 scan input and 1,914 hold buffers (cts-06: 3,179), shift session 12 and 81 (cts-06: 55), setup +0.18 ps, hold +10.0 ps in both sessions; 278 cells moved from outside the core; not routed"
drt-05,cfw_slice,detailed route,,,,,345,,"slice of a727c31 rebuilt from an empty build folder (cts-06 and grt-05 figures again), routed without an iteration bound on 8 threads: 42,145, 8,364, 6,120, 1,522 and 808, 690, 611, 418 and 345 violations after iterations 0 to 8 (46, 64, 62, 52, 32, 26, 28, 22 and 28 minutes); 659 of the 690 in a 12 by 31 um box of the north-east corner (x 83 to 95, y 286 to 317 um) on transit FIFO nets; peak 35.6 GB; still running when recorded"
ci-8d9c023,both,CI,,,,,,,"clean clone of 8d9c023, empty HOME, beside the slice route: .ci/run lost its mbist flow check and the top function checks to the kernel's memory killer (rc 2 in 28 min), every other check passed; make ci-flow alone passed in 17 min, the top's function checks (design, bench 16 of 16, mutants) passed alone in 21 min, so every part passed but not in one run"
cts-08,cfw_slice,cts,-9.89,,10.0,,,,"experiment (not kept): cts-07 without BUFx12f in the tree builder's list: core_clk arrival 525.3 ps against 466.1, setup -9.89 ps, hold buffers 2,335 and 155 (cts-07: 1,914 and 81); drt-05's hot box at 72.3% area against 78.1%, with 208 BUFx6f branch buffers in place of 199 BUFx12f"
cts-09,cfw_slice,cts,0.31,,10.0,,,,"experiment (not kept): every clock gate moved to the middle of its registers before the tree: setup +0.31 ps, hold buffers 1,816 and 81; drt-05's hot box unchanged at 78.1% (1,223 cells), since each transit FIFO gate's registers span the FIFO and their middles all fall at its centre"
place-09,cfw_slice,place,-3.5,,,,,,"experiment (not kept): a 45% partial placement blockage over x 78 to 101, y 276 to 327 um around drt-05's hot box: HPWL 718 mm against 694, setup -3.5 ps after placement repair, then legalisation failed on 51 transit FIFO registers (DPL-0036), so no database"
cts-10,cfw_slice,cts,0.18,0.0,10.0,,,,"clock tree stage of 1a57367 on place-07's placement, 8 threads: the tree builder's double-spacing rule cleared on 514 nets below 258 clock gates (44 kept on the port trees), otherwise cts-07's figures (1,914 hold buffers, shift 81)"
grt-06,cfw_slice,global route,,,,0,,,"tree of cts-10: no overflow after 4 extra iterations against grt-05's 30, 67 s against 2,052 s, 1,062,119 um against 1,086,690, M3 66.2%"
gatesim-slice-03,cfw_slice,gate-level,,,,,,,"signoff 1.6d run --only gatesim with cts-10's 4_cts.odb in place of the final database (configuration not committed): synthesized netlist 0 of 12 runs, the ring's first write still gets no response (tool row stands); the netlist of 4_cts.odb does not build, 297 nets named like inserted cells (scan_hold_N), now renamed by flow/net_names.tcl"
drt-06,cfw_slice,detailed route,,,,,1,,"grt-06 routed on 12 threads with the flow's bound of 64 iterations: 33,844, 4,488, 3,115, 103, 7 and 1 violations after iterations 0 to 5 (12.8, 15.9, 10.8 and 4.3 minutes for the first four), then 1 to the end; 48 minutes in all, 35.0 GB, 880,334 um; the one left is M4 spacing between a queue SRAM read data net and the descriptor SRAM's obstruction at x 92.6, y 30.2 um"
eco-01,cfw_slice,eco,,,-5.14,,,,"first run of the repair stage on drt-06 (ECO=1): shift hold -5.14 ps at FF before repair, 423 hold buffers for 436 endpoints, 843 nets rerouted; the router stopped in its third iteration (885, 167 violations) with DRT-1231 at a scan input; functional session not run; the stage's faults on a small block fixed first (extraction in its own session, locked legalisation, setup stop RSZ-0074)"
final-02,cfw_slice,final,,,,,1,,"drt-06's routed slice (commit 60fac2e) finished with make ECO=0 slice-final (fill, net names, GDS) and its views written one corner a session (make slice-abstract); the databases were lost with the machine before the top's route ended"
signoff-04,cfw_slice,signoff,-184.9,-5440,-5.1,,1,,"signoff 1.6d run on final-02 with -j 6, cut off by the machine's stop after 17 checks: design, size, structure, grid, equiv (1,234 s), placement, crossings, parasitics, corners and macros pass; lvs fails only on its stale pending row; electrical open (281 slew pins at SS, worst 0.530 ns against 0.32); slack open (func setup -184.9 ps at SS from scan_in into the chains' first SI pins, then -66 ps into clock gate enables and -51 ps in the egress unit; func TT -24.6 ps; hold func SS -5.1 ps at 12 endpoints, FF -0.85 ps, shift FF -18.0 ps); clocks, routing, drc, gatesim, power, ir, bench, coverage and mutants not reached"
top-23,cfw_top,cts,0.0,,-7.59,,,,"top on final-02's routed slice views with the scan_en tree and the repeated sample-stage taps: functional session setup 0.00 ps and hold -7.59 ps after 768 hold buffers, shift session -258.38 to +10.02 ps, slice-facing core_clk skew 81.7 ps at SS and 73.0 ps at FF, all core_clk flops 113.0 ps at SS; global route ended, detailed route cut off by the machine's stop, and the commits of the two fixes were lost with it"
cts-11,cfw_slice,cts,9.82,0.0,10.0,,,,"slice of 2376797 rebuilt from an empty build folder (synthesis 85,974 cells), clock tree stage with setup repaired to a 40 ps margin: -216.0 ps before repair, +9.82 ps after (37 endpoints under the margin, 519 resized, 78 buffers, 561 s), 946 hold buffers, hold +10.0 ps; shift session -48.08 to +10.00 ps; placement parasitics"
grt-07,cfw_slice,global route,,,,0,,,"tree of cts-11: no overflow after 4 extra iterations, 1,044,186 um"
drt-07,cfw_slice,detailed route,,,,,1,,"grt-07 on 12 threads beside a top placement on 3: 34,778, 5,195, 3,844, 131 and 1 violations after iterations 0 to 4, then 1 to the bound of 64; 82 minutes, 36.0 GB peak, 862,827 um; the one left is again the M4 spacing at x 92.58, y 30.24 um, where rd_out[0] of g_bank[2]'s SRAM (0.048 um above its south edge) faces the descriptor SRAM's M4 obstruction, since the east column stacks the two SRAMs edge to edge"
final-03,cfw_slice,final,,,,,1,,"drt-07 finished with make ECO=0 slice-abstract: 280 nets renamed apart from cells, fill, GDS, and views one corner a session; the flow's IR report 0.88%"
top-24,cfw_top,place,0.0,0.0,,,,,"early views of the slice's clock tree stage, 3 threads: scan_en and test_mode on trees built after global placement (1,076 and 19 buffers, 28 and 5 of them repeaters, nets kept from repair) in place of placement's 20-stage chain; shift setup from scan_en with ideal clocks +1,761.4 ps at the TAP's falling-edge registers (410 ps from the port at SS) and +5,558.0 ps at the slices' pins, hold +201 ps; scan enable and chain checks pass; the flow check fails on the 12 slice reset pins as before"
top-25,cfw_top,cts,-128.2,-726.8,10.0,,,,"clock tree stage on top-24 with the sample stage columns off the builder, each on a tap at its middle fed through a BUFx12f every 50 um from the port and a halving tree below, balanced over both corners (7 to 19 delay buffers a column; 15 and 22 at the top's roots for the slices): port registers 26.7/18.6 ps from their mean at SS/FF (limit 42.7), sample stages 15.4/7.7, u_sample_in -13.5/+8.0 ps against the core flops' mean, slice-facing skew 69.5/55.8 ps; flow session setup -46.66 ps at the slices' mac_tx_tready, hold -22.49 ps after 332 buffers; shift session -164.31 to +10.00 ps with 759 buffers; on the stage's database func setup -128.2 ps (mac_tx_tready) and hold +10.0 ps, shift setup 0.00 (latch borrow) with scan_en +1,245.2 ps at the TAP and hold +10.0 ps; 20 minutes"
eco-02,cfw_slice,eco,,,-7.76,,,,"repair stage (ECO=1) on a copy of final-03's routed database, 6 threads at low priority beside the slice's sign-off and the top's clock tree: shift hold -7.76 ps at FF before repair, 381 hold buffers to +10.0 ps, all legalised within 4 um, 761 nets touched; the router reached 40% of its iteration 0 (345 violations) after 22 minutes at 35.2 GB and was stopped to leave memory for the top's route; the functional session did not run"
top-26,cfw_top,cts,,,-15.96,,,,"top of f7d3826 with its balance over both corners on final-03's views: core_clk slices' port registers 311.4/465.3 ps against the top's flops 288.3/487.6 ps at FF/SS with 6 delay buffers (ring_clk 16), sample stages 15.4/10.3 ps skew, port flops 26.7/36.2 ps from their mean at FF/SS; hold repair left -15.96 ps at a time of day port register after 816 buffers, and legalisation failed on one hold buffer of u_slice0's mac_rx_tvalid at the north edge (DPL-0036), whose loads are all slice pins, so no database"
signoff-05,cfw_slice,signoff,-102.7,-4123,-5.7,,1,,"signoff 1.6d on final-03 (commit 3822f56), -j 6, 8,390 s: SIGNOFF FAIL, 16 checks pass (equiv, bench 16 of 16, coverage, mutants, crossings, placement, grid, parasitics, corners, macros, exceptions, sdc among them); lvs and drc fail only on their stale pending rows (removed); constrained fails 3 of 33; rtl fails: 3 outputs (mac_tx_tkeep[1:3]) and 1,595 register next states differ from the RTL with scan_en at 0, not yet read; open: slack (setup -102.7 ps at SS into u_regs/picked, hold -5.7 ps at FF), electrical (302 slew pins at SS), clocks (clock slew 63.4 ps at TT at 3 ring node clock pins against 60), routing (the one M4 spacing where two SRAMs abut), gatesim, power and ir (tool row)"
top-27,cfw_top,final,0.0,,-15.96,,,,"top of 53f694d (scan enable trees, sample columns on repeated feeds, balance over both corners, hold step fix) on final-03's views: clock tree stage func setup 0.00 ps, hold -15.96 ps at a time of day port register after 816 buffers, shift session -201.63 to +10.01 ps; routed, GDS and views written one corner a session; not signed off in this pass"
signoff-06,cfw_slice,signoff,-102.7,-4123,-5.7,,,,"signoff 1.6d --only constrained,slack on final-03 with scan_in bounded by the shift period (commit c617c18): constrained 33 of 33 pass (signoff-05: 30 of 33), slack as in signoff-05"
ci-c617c18,both,CI,,,,,,,"clean clone of c617c18, empty HOME: .ci/run exited without a make error in 40 min (real 39m58s) beside a sign-off run on 4 jobs; function, coverage, flow and early checks of both levels passed"
cts-12,cfw_slice,cts,21.6,0.0,10.0,,,,"slice of a6519d4 from an empty build folder (halo between stacked SRAMs, fanout cap of 24, slew repair after the tree): func setup +21.6 ps at SS and hold +10.0 ps at FF on placement parasitics under the functional constraints (-15.7 ps under the flow's, from test_mode); 2,038 hold buffers; shift session -65.21 to +10.01 ps with 105; ring_clk leaf sinks 118 and 125 um from their buffer at 114 ps of clock slew at TT, 48.4 ps worst after re-homing them on a copy in a session of its own"
grt-08,cfw_slice,grt,,,,0,,,"global route of cts-12: no overflow, 1,083 mm"
drt-08,cfw_slice,drt,,,,,0,,"detailed route of grt-08 on 12 threads: 33,801, 5,354, 3,998, 89, 24, 9, 9 and 0 violations after iterations 0 to 7; 44 min, 36.3 GB, 893 mm"
final-04,cfw_slice,final,,,,,,,"fill, GDS and views of drt-08 one corner a session; latency SS core_clk 292.3/419.9 ps, ring_clk 391.9/462.2 ps; the early views of cts-12 read 70 to 80 ps later with the same LEF"
top-28,cfw_top,cts,0.0,0.0,-63.64,,,,"top of a6519d4 on cts-12's early views, 4 threads: balance pulled apart by the early latencies, func hold -63.64 ps with 4,747 buffers at the cap, shift hold -200.01 to -39.46 ps at the cap; not routed"
top-29,cfw_top,cts,0.0,0.0,-33.76,,,,"top of a6519d4 on final-04's routed views, 4 threads: core_clk 6 and ring_clk 17 delay buffers, func hold -33.76 ps after 1,139 buffers, shift hold -173.42 to +10.01 ps, core_clk port flops 36.2/49.0 ps from their mean at FF/SS against 42.7; not routed"
rtl-01,cfw_slice,rtl,,,,,,,"signoff --only rtl on copies of drt-08's databases: 217 of 217 outputs and 17,836 of 17,869 registers proved at every stage, 9 random differences at the descriptor SRAM's wd_in[56:63] in cycle 0; with the queue manager's fix (f9df3e4) on a synthesized netlist all 7 items pass; signoff-05's mac_tx_tkeep difference did not appear"
rtl-final04,cfw_slice,rtl,,,,,,,"signoff 1.6d --only rtl on final-04 (a6519d4): 6 of 7 items pass, the same 9 random differences at wd_in[56:63]"
fn-f9df3e4,both,function,,,,,,,"signoff --only design,bench,mutants and coverage at both levels on f9df3e4: slice bench 16 of 16, mutants 96.7%/100%, lines and branches 96.4%/95.3%; top bench 16 of 16, mutants 93.3%/95%, lines and branches 97.4%/94.5%"
eco-03,cfw_slice,eco,-85.89,-4267,6.87,,0,,"repair stage on a copy of drt-08: first try (a6519d4) stalled at 1,479 router violations routing around the old wires; second (f12337b): functional session unrouted (941 hold buffers, 543 resized), shift session 266 hold buffers, all 91,304 signal nets routed on their guides to 0 violations in 57 min at 36.7 GB; hold -12.89 to +6.87 ps at FF, setup -52.63 to -85.89 ps at SS under the flow constraints"
signoff-07,cfw_slice,signoff,-52.6,-395,-12.9,,0,,"signoff 1.6d --only slack,electrical,clocks,routing,antenna -j 4 on final-04 (a6519d4, no repair stage): setup -52.6 ps at SS (34 endpoints) from the core reset synchroniser into register unit clock gate enables, capture -28.8 ps; hold -12.9 ps at FF at 26 scan hops; 4 slew pins at SS (worst 0.396 ns); routing passes; clock slew 166.1 ps at TT at u_ring_node/request_data[12] (3 pins, limit 60)"
signoff-08,cfw_slice,signoff,-97.3,-4280,,,0,,"the same checks on eco-03's result: hold and slew met, routing passes, setup -97.3 ps at SS (217 endpoints) from timebase[18] through five hold buffers of the repair stage; clock slew 161.0 ps at TT at the same 3 sinks"
ci-8e3d8b5,both,CI,,,,,,,"clean clone of 8e3d8b5, empty HOME: .ci/run exited without a make error in 29 min (real 28m46s) beside two partial sign-off runs; function, coverage, flow, chain, floorplan and early checks of both levels passed; an earlier try on d54f207 was killed for memory in its flow check by the kernel beside two sign-off routing checks"
cts-13,cfw_slice,cts,4.4,,10.01,,,,"slice of a47d5ec from an empty build folder on a new machine: 13 outlying clock sinks moved to nearer leaves, 24 left; 14 ring_clk delay buffers; func setup +4.4 ps at SS (functional constraints, at mac_tx_tready into u_egress), -22.6 ps under the flow constraints from test_mode into the ring node; 1,315 scan data buffers and 1,964 hold buffers, shift -40.28 to +10.01 ps with 87"
grt-09,cfw_slice,grt,,,,0,,,"no overflow, 1,063 mm"
drt-09,cfw_slice,drt,,,,,0,,"0 violations after iteration 7 in 31 min on 12 threads at 35.9 GB: 33,727, 5,096, 3,868, 118, 9, 1, 1, 0; 878 mm of wire"
final-05,cfw_slice,final,,,,,,,"filled, GDS and the three views one corner a session, no repair stage; about an hour from synthesis to views"
signoff-09,cfw_slice,signoff,-34.0,-506,-6.5,,,,"signoff 1.6d --only slack,electrical,clocks,rtl -j 4 on copies of final-05 (a47d5ec, no repair stage): setup -34.0 ps at SS (31 endpoints) from u_regs/select_address[8] into u_regs/picked[7], whose gated clock arrives 84 ps before the launching register's; hold -6.5 ps at FF at 11 scan hops; 1 slew pin at 0.3219 ns; clocks and rtl pass but for their pending rows, which nothing fails"
eco-04,cfw_slice,eco,-248.64,,6.98,,0,,"repair stage of aea4178 on drt-09: shift-session setup guard and a 20 ps setup margin in hold repair; a gate clone of setup repair drove 49 fF at 798 ps of slew once routed, so setup fell from -34.02 to -248.64 ps (flow constraints); hold -6.54 to +6.98 ps"
eco-05,cfw_slice,eco,-91.12,-1392,6.20,,0,,"repair stage of b0049b2 (setup repair sizes and swaps only) on drt-09: 469 cells resized, 518 + 208 hold buffers, full route to 0 violations; setup -34.02 to -91.12 ps at timebase[33] through four functional-session hold buffers, register unit -48.6 ps; hold +6.20 ps; not adopted"
top-30,cfw_top,cts,0.0,0.0,8.4,,,,"top of a47d5ec on final-05's routed views, 4 threads: core_clk port flops 38.0/51.0 ps from their mean at FF/SS, ring_clk 52.6/54.0; hold +8.4 ps in func, capture and mbist after the tree (functional constraints)"
top-31,cfw_top,route,,,,0,0,,"top of b0049b2 (port flops over 30 ps from their clock's mean moved to a nearer leaf: 7 moved) on final-05's views: core_clk port flops 28.1/40.6 ps at FF/SS, ring_clk 9.1/19.9; global route no overflow, 981 mm; detailed route 0 violations after iteration 6 in 64 min at 16.8 GB; GDS written"
signoff-10,cfw_slice,signoff,-34.0,-506,-6.5,,0,,"full signoff run on final-05 (-j 6), killed for memory after 80 min beside a repair-stage route, before rtl, levels, goals, faults and record reported: 21 checks pass (drc, lvs and routing among them); slack, electrical, gatesim, power and ir open"
eco-06,cfw_slice,eco,-34.00,-725,-4.55,,0,,"repair stage in its scan scope (083e482) on drt-09: 1 slew buffer, 18 buffers ahead of scan data inputs under 3 ps of hold, 38 nets routed around the existing wires (155, 62, 1, 1, 0 violations, 37.6 GB); setup unchanged, hold -6.54 to -4.55 ps under the flow constraints; made the default"
signoff-11,cfw_slice,signoff,-34.0,-508,-4.6,,,,"signoff 1.6d --only slack,electrical -j 4 on eco-06: electrical passes but for its pending row; setup -34.0 ps (31 endpoints), hold -4.6 ps at 5 functional endpoints from u_regs into u_gate"
signoff-top-03,cfw_top,signoff,-183.3,-34490,-108.2,,0,,"SIGNOFF FAIL, 14 checks pass; signoff 1.6d, 22 checks without drc and the function checks, -j 8, on top-31 (b0049b2, final-05's views): crossings, lvs and routing pass but for their pending rows; power passes; ir 5.57% VSS / 2.56% VDD in the south strip; 190 slew pins at SS; func setup -183.3 ps (359 endpoints), hold -108.2 ps at SS, 1,520 endpoints at FF; core clock port skew 111.7 ps at SS (sample_in early against the routed mean), clock slew 176.7 ps at TT"
ci-80f97f7,both,CI,,,,,,,"clean clone of 80f97f7 under /work, empty HOME: .ci/run ended without a make error in 24 min (real 24m04s); function, mutants, coverage, flow, chain, floorplan and early checks of both levels passed; later commits change only the repair stage's script, which make ci does not run, and records"
gatesim-04,cfw_slice,signoff,,,,,,,"signoff 1.6d --only gatesim -j 4 on eco-06 (c29552f): 0 of 24 items, every ring read of the register test without a response on both netlists, as in gatesim-slice-01; the tool row stands"
eco-07,cfw_slice,eco,-8.2,-24,1.3,,0,,"repair stage ECO=local (0f67d45) on drt-09: sizing session 83 cells resized and 31 pin swaps, 25 hold buffers, then the scan session (1 slew buffer, 8 scan input buffers) and one route of 369 nets (0 violations, 14.5 min, 37.7 GB); extracted hold +2.98 ps in both sessions"
signoff-12,cfw_slice,signoff,-8.2,-24,1.3,,0,,"full signoff 1.6d -j 6 on eco-07 (0f67d45): SIGNOFF FAIL, 24 checks pass (drc, lvs, routing, electrical, clocks among them); setup -8.2 ps at SS (4 endpoints) at the gated picked registers, hold met; gatesim, power, ir open (tool row); record fails on the first pass's figures"
eco-08,cfw_slice,eco,-8.1,-8,1.5,,0,,"repair stage ECO=local with useful skew at clock gates (afee0c5) on drt-09: 17 gates' clocks delayed (picked gate 4 buffers, -35.2 to +24.1 ps), 22 cells resized, 26 hold buffers, 10 scan input buffers, 225 nets routed (0 violations, 16.5 min, 37.9 GB)"
signoff-13,cfw_slice,signoff,-8.1,-8,1.5,,0,,"signoff 1.6d layout and timing checks --record -j 4 on eco-08 (afee0c5): 19 pass (drc, lvs, routing, electrical, clocks); setup -8.1 ps at 1 endpoint, the enable of u_regs/g_match[10].u_key_gate; hold met; figures recorded"
top-32,cfw_top,route,,,,0,0,,"top on eco-07 views (f17a0bc): slice branches repeated and leaves balanced (slice pins within 7.7 ps at SS), port flops 20.0/27.9 ps from their mean after the tree, GRT 982 mm no overflow, DRT 0 violations after iteration 7 in 59 min at 16.2 GB; repair stage clock step put the sample columns within 5.6 ps of the other flops, sizing setup -155.6 to -17.1 ps, hold -73.6 to -60.3 ps at the buffer cap; its route of 2,242 nets stalled at 6,182 violations for 62 iterations, extracted setup -53.64 ps, hold -57.48 ps"
ci-db614b0,both,CI,,,,,,,"clean clone of db614b0 under /work, empty HOME: .ci/run ended without a make error in 25.6 min (real 25m36s), after a first start that the kernel stopped for memory beside a route; later commits change records and documents only"
tests-02,both,function,,,,,,,"six faults at the top's ports mended (5cdc9d9) with a directed test each, failing on 3850138's RTL (slice stalls and room, top ports run); signoff --only bench, mutants, coverage on e19ab8f: slice 16 of 16 (12 runs, 12.2 s), 96.7 / 100 %, 96.4 / 95.3 %; top 17 of 17 (12 runs, 29.7 s), 93.3 / 95 %, 97.4 / 94.5 %; local share 37.5 %"
cts-14,cfw_slice,cts,4.72,0.0,10.00,,,,"slice of 3e5bf0b from an empty build folder: placement repair to +0.14 ps; func setup +4.72 ps at SS and hold +10.00 ps after the tree; shift hold -72.39 to +10.02 ps"
grt-10,cfw_slice,grt,,,,0,,,"no overflow, 1,087 mm"
drt-10,cfw_slice,drt,,,,,0,,"0 violations after iteration 7 in 88.5 min on 12 threads at 36.6 GB beside the top's placement: 34,170, 5,294, 3,864, 97, 9, 3, 3, 0; 900 mm"
eco-09,cfw_slice,eco,5.77,0.0,-7.69,,0,,"repair stage ECO=local on drt-10: extracted setup -80.10 / hold -11.60 ps before; 40 gates' clocks delayed, 79 resized, 18 pin swaps, 98 hold buffers, 17 scan input buffers, 563 nets routed to 0 violations (1,499, 159, 158, 4, 2, 0); after: setup +5.77 ps, hold -7.69 ps (flow constraints)"
final-06,cfw_slice,final,,,,,,,"filled, GDS and the three views one corner a session, of eco-09's layout (3e5bf0b)"
ci-153b51c,both,CI,,,,,,,"pieces of make ci on e19ab8f and 153b51c, each with its own --out, beside the slice route: function checks of both levels (bench, mutants) and coverage passed (tests-02); make ci-flow on a clean clone with an empty HOME passed without a make error (chains 1,117 to 1,118, floorplan check with utilization 54.8% open, early checks of both levels); .ci/run was not run whole"
top-33,cfw_top,route,-12.47,,-49.50,0,,,"top of 3e5bf0b on cts-14's early views: slice pins within 7.6 ps, port flops 18.9 / 17.0 ps from their mean at FF / SS; after the tree setup -12.47 ps and hold -49.50 ps with 4,745 hold buffers at the cap, shift hold -32.73 ps at the cap; GRT no overflow, 997 mm; detailed route stopped in its first iteration"
signoff-14,cfw_slice,signoff,5.8,0.0,0.7,,,,"signoff 1.6d on final-06 (3e5bf0b), all but the function and gate-level checks, -j 4: setup and hold met in every mode at SS/TT/FF (setup +5.8 ps, hold +0.7 ps at SS); 14 checks pass, slack fails only on its stale pending row (removed); drc, clocks, sdc, constrained, exceptions, rtl, levels, goals, faults and record not reported when recorded; gatesim, power and ir started again and stopped before any result"
tests-03,both,function,,,,,,,"four mutant survivors of tests-02 traced to the ports, none observable; top tests added: one-beat frame first after a reset and a BIST (22d9190), cut frames handed over to the next frame (b6ec9ea); signoff --only bench, mutants: slice 16 of 16 (12 runs, 12.5 s), 96.7 / 100 % on cbd1fa5; top 17 of 17 (12 runs, 34.2 s), 93.3 / 95 % on b6ec9ea, survivors 16, 17, 105 again; top coverage 97.5 / 94.7 %"
signoff-15,cfw_slice,signoff,5.8,0.0,0.7,,0,,"signoff 1.6d on final-06 (3e5bf0b), every check, -j 6, under load: SIGNOFF FAIL, 24 checks pass, rtl fails (97 proofs undecided under load, then 3 outputs and 1,665 registers unproved), gatesim, power and ir open on the tool row; rtl run again alone passes 7 of 7; setup and hold met in every mode (setup +5.8 ps, hold +0.7 ps at SS); 77,791 cells; figures recorded in runs/signoff.csv"
gatesim-slice-04,cfw_slice,netlist,,,,,,,"make slice-gatesim on final-06's synthesized and final netlists (3e5bf0b): 48 of 48 runs pass on each, constant-period bench equal to the RTL bench in 48 runs; 1,241 s on 2 threads"
top-34,cfw_top,route,-219.54,-43710.82,-154.80,0,0,,"top of cbd1fa5 (RTL of 3e5bf0b) on final-06's views: after the tree port flops 22.4 / 32.6 ps from their mean at FF / SS, slice pins within 7.7 ps, setup +0.06 ps, hold -13.35 ps with 837 buffers, shift hold +10.00 ps with 1,303; GRT no overflow, 988,674 um; DRT 0 violations in 5 iterations, 2 h 50 min at 8 threads; extracted before repair setup -219.54, hold -154.80 ps; repair stage sizing session (a153b75): columns within 4.9 ps, setup -8.93 ps, hold -48.48 ps at the 554-buffer cap; the first start at 044dfab stopped at DPL-0036 on a hold buffer at a north port; scan session and full route not ended when recorded"
ci-3df385e,both,ci,,,,,,,".ci/run on a clean clone of 3df385e with an empty HOME: passes in 73 min 12 s beside the top's repair route on 12 threads (load about 20 on 15 cores); slice bench 16 of 16, mutants 96.7 / 100 % (survivor 10), top bench 17 of 17, flow and constraint checks pass"
ir-top-01,cfw_top,ir,,,,0,,,"static solve of top-34's routed top as sign-off makes it (kit resistances, bumps, 20.99 mW vectorless): 2.70% VDD / 6.49% VSS, worst VSS on the strip's top rail, which had no stack under the slices; adopted grid (one strap pair in two, 0.312 um, 7-row stacks to M8, stacks to the top rail) 1.84% / 1.74%, global route without overflow after 15 extra iterations; sign-off not run"
cts-15,cfw_slice,cts,-43.09,,10.00,,,,"slice of e299a0f (local start mend) from synthesis, 8 threads: placement repair to +1.88 ps; after the tree setup -43.09 ps at SS (1,363 endpoints before repair, 125 buffers, 891 resized), hold +10.00 ps; shift hold -75.61 to +10.01 ps"
grt-11,cfw_slice,grt,,,,0,,,"no overflow, 1,085 mm"
drt-11,cfw_slice,drt,,,,,,,"first start on 12 threads killed by the kernel for memory at 56 min (peak 36.2 GB, beside other jobs), 10,869 violations at 80% of the first optimization iteration; started again"
drt-12,cfw_slice,drt,,,,,0,,"0 violations after iteration 7 in 91 min on 12 threads at 35.5 GB: 33,465, 4,886, 3,642, 85, 11, 10, 10, 0"
tests-04,both,function,,,,,,,"local start mend e299a0f with four held_start cases in the slice bench (3bb18b9), each failing on ad4938e; slice bench 16 of 16, mutants 96.7 / 100 % (survivor 10); top bench 17 of 17 in 41 s beside a 12-thread route, mutants 93.3 / 90 % (survivors 16, 17, 106 as before, and 91 new in the local read unit, open)"
eco-10,cfw_slice,eco,-29.13,-596.42,2.89,,0,,"repair stage ECO=local on drt-12 (6853c05): extracted setup -32.30 / hold -7.94 ps before; no clock gate delayed (u_regs picked gate left at 10.9 ps of hold), sizing to -15.14 ps; scan session 8 nets, 232 nets routed to 0 violations; after: setup -29.13 ps, hold +2.89 ps (flow constraints), 28 of the 29 setup misses from test_mode into the ring node's response registers, which every sign-off mode holds by case analysis, and one functional, u_regs/select_address[0] into u_regs/picked[2] at -17.76 ps; GDS written, views stopped"
eco-11,cfw_slice,eco,-13.66,-15.10,2.95,,0,,"repair stage on drt-12 with test_mode out of setup repair (afd0ea7): sizing -32.30 to +11.66 ps, hold +3.02; scan session route of 199 nets to 0 violations; after: setup -13.66 ps at u_regs/picked[2], hold +2.95 ps (flow constraints)"
final-07,cfw_slice,final,,,,,,,"filler, GDS and the three views one corner a session, of eco-11's layout (afd0ea7)"
signoff-16,cfw_slice,signoff,-13.66,,,,,,"signoff 1.6d --only lock,design,corners,parasitics,slack,clocks,electrical -j 3 on final-07: slack FAIL, setup -13.66 ps at SS in func, capture and mbist (31 func endpoints), electrical, parasitics and corners pass; clocks not reported when recorded"
