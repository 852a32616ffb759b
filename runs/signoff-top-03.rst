Partial sign-off of the top of top-31
=====================================

On top-31's netlist, database and GDS (commit b0049b2, on final-05's views and GDS), from a clone
of commit b0049b2, after a first start that the kernel killed for memory beside eco-06's route::

    signoff run signoff/cfw_top.toml --only lock,design,size,structure,placement,equiv,grid,lvs,crossings,macros,power,ir,electrical,parasitics,corners,slack,constrained,clocks,exceptions,sdc,routing,levels -j 8 --out ...

drc, rtl, bench, coverage, mutants, gatesim, faults and the rest were left out. The run ended
SIGNOFF FAIL after 56 minutes: 14 checks pass, crossings, routing and lvs fail only on their pending
rows, and ir, slack, clocks, electrical and levels are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, equiv, grid, macros, power, parasitics, corners,
       constrained, exceptions, sdc
     - pass
   * - clocks
     - open (31 of 44): core clock port skew 111.7 ps at SS, 76.8 ps at TT and 67.3 ps at FF against
       42.7 ps, 535 of 1,217 port registers over, worst ``u_sample_in/q[247]`` at 485.7 ps against
       a mean of 597.4 ps at SS; clock slew 176.7 ps at TT at
       ``u_dl_bus/g_slice[2].g_stage[0].u_stage/out_valid`` (50 pins over 60 ps). After the tree,
       on placement parasitics, the sample stages stood within 7.3 ps of their mean and 8 ps of
       the core clock flops' mean at SS (top-31), so the routed clock wires moved the rest of the
       tree 57 ps later than the estimate where the sample stage taps stayed
   * - levels
     - open: the slice is not signed off
   * - crossings, lvs, routing
     - pass but for their pending rows, which nothing now fails: the synchroniser first stage that
       ended chain 11, the 229 shorts and the 4,133 router violations of the first pass are gone
   * - ir
     - open: 5.57% on VSS at ``u_mbist_ctrl/g_gather[3].done_stage`` and 2.56% on VDD at
       ``clkbuf_leaf_26_core_clk_regs``, both in the south strip, against 2%
   * - electrical
     - open: 190 pins over the slew limit at SS, worst ``u_mbist_ctrl/u_status_sync/_205_/B`` at
       0.70 ns; two lockup latch outputs over their load limit (``scan_lockup_11_end/Q`` 105.7 fF
       against 92.16 fF)
   * - slack
     - open (45 of 72 items): func setup -183.3 ps at SS (359 endpoints) from a downlink bus stage,
       ``u_dl_bus/g_slice[5].g_stage[1].u_stage/out_valid``, into ``u_dl_bus/u_output/entry1[79]``;
       hold -108.2 ps at SS and -67.7 ps at FF (1,520 endpoints at FF), worst a scan hop from
       ``u_sample_in/q[99]`` into ``u_tod/g_port[0].u_port/q[111]/SI``; output hold at
       ``sample_out[215]`` -2.8 ps

The top has no repair after its detailed route: its tree stage met hold in every mode on placement
parasitics (top-30), and the routed wires leave the misses above. The repair stage has not yet run
at the top.
