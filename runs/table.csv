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
check-02,cfw_slice,flow gate,,,,,,,"fails on a misspelled port in the functional constraints; passes all four modes on the real ones"
