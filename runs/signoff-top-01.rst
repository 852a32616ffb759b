Full sign-off of the top, first run
===================================

``signoff run signoff/cfw_top.toml -j 6`` on the top of ``final-top-01``, with the sign-off
settings of commit 2212608 (``patience = 8``) and the routed slice's views, written with
``test_mode`` free (commit 4af25b8). It took about 90 minutes, of which drc took most. Verdict
``SIGNOFF FAIL``: 16 checks passed; gatesim, equiv, rtl, crossings, routing, ir, drc, lvs,
clocks, electrical, levels and record failed; slack was open.

::

    PASS  design, size, placement, structure, grid, power, parasitics, corners, macros,
          coverage, bench, mutants, constrained, exceptions, sdc, goals
    FAIL  gatesim       0 of 22     seed 2 only: mac_tx_tvalid high at cycle 3 of the power-up reset
    FAIL  equiv, rtl    5 of 6      96 slice scan inputs rewired by the chains
    FAIL  crossings    17 of 19     see below
    FAIL  routing       3 of 35     4,133 router violations, 4,128 of them in the south strip
    FAIL  ir            0 of 2      VSS 23.5 %, VDD 4.6 % (limit 2 %)
    FAIL  drc           3 of 18     2,367 markers in 15 rules, in 541 of 2,701 windows
    FAIL  lvs           6 of 7      229 shorts, VDD to VSS among them
    OPEN  slack        36 of 72     setup -1,513.5 ps (shift, SS), -606.1 ps (func, SS);
                                    hold -483.9 ps (shift, SS), -291.7 ps (func, SS)
    FAIL  clocks       31 of 44     port skew 0.14 ns at SS at the sample output registers;
                                    clock slew 244 ps at TT at a lockup latch
    FAIL  electrical    1 of 25     slew 509 pins over at SS, worst 4.93 ns at the test_mode
                                    inverters of the reset synchronisers
    FAIL  levels        0 of 1      the slice's own run does not pass
    ERROR record                    no row in runs/signoff.csv

Power in the workload was 20.99 mW for the top's own cells (the slices count as their views
state). What followed:

- crossings: the scan crossing's ``to`` named ``scan_out``, which matched nothing with the final
  views, and is now left out (commit 1e6e55a). The other failure stands: in chain 11's top
  segment, ``u_mbist_ctrl.u_status_sync.stage1[24]`` is the last flop before a lockup latch, so
  the synchroniser's first stage feeds the chain. The scan script (``flow/scan_chains.tcl``) keeps
  first stages from the end of a segment only, not from the places inside it where the clock
  domain changes.
- equiv, rtl: the slices' scan inputs, which the RTL drives from ``scan_in`` and the chains rewire,
  are now held at 0 in the comparison as inserted (commit 1e6e55a).
- gatesim: from random values, seed 2 found slice 1's ``mac_tx_tvalid`` high at the third clock
  edge of the power-up reset. The simulator asserts the reset synchronisers' asynchronous reset
  at the first clock edge, not at time 0, since the reset port starts low with no edge. Commit
  1e6e55a judged the power-up reset from its fourth edge, which loosened the check; commit 6ea81e3
  puts it back at the third edge and lets the bench's resets fall 1 ps after time 0, so that the
  asynchronous assertion acts at power-up. With that bench the top's RTL passes every run from
  zeros, from ones and from seeds 1 to 8 (``latency``), and ``signoff run --only gatesim`` on the
  top's netlists passes 22 of 22 (173 s).
- ir: the sign-off's drop of 23.5 % on VSS at a clock delay buffer in the south strip comes with
  the VDD-to-VSS shorts that lvs traced; the project's own shift-mode check reads 6.7 % and 7.7 %
  (run ``chip-01``).
- electrical: as in the slice, ``test_mode`` nets are not buffered by the flow, which holds them
  by case analysis.
- slack: the top's register tree and hold repair within its cap (``top-07``) leave the hold
  misses; the worst setup paths start at the scan inputs and the scan enable.
