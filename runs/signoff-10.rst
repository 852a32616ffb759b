Full sign-off of the slice of final-05, stopped for memory before its last checks
=================================================================================

On copies of final-05's netlist, database and GDS (commit a47d5ec, no repair stage), from a clone
of commit b0049b2::

    signoff run signoff/cfw_slice.toml -j 6 --out ...

The run went on for about 80 minutes beside the top's detailed route (top-31), and was then killed
by the kernel for memory when the repair stage's route of eco-06 started beside it; the top's
partial sign-off signoff-top-03, then in its first minutes, went the same way. It printed the
checks below and no verdict. rtl, levels, goals, faults and record did not report; rtl passed on
the same database in signoff-09.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, equiv, grid, lvs, crossings, macros, parasitics,
       corners, coverage, bench, constrained, clocks, exceptions, sdc, routing, drc, mutants
     - pass
   * - rebuilt, frozen, antenna
     - not applicable (no view listed, nothing frozen, the kit has no antenna rules)
   * - slack
     - open: setup -34.0 ps at SS in func, capture and mbist (31 endpoints, -0.51 ns in all),
       ``u_regs/select_address[8]`` into ``u_regs/picked[7]``; hold -6.5 ps at FF, 11 scan hops
       (12 in shift), worst into ``u_transit_fifo/g_word[44].word[8]/SI``
   * - electrical
     - open: one pin over the slew limit at SS in every mode, ``u_regs/_5200_/B3`` at 0.3219 ns
       against 0.32 ns
   * - gatesim
     - open (0 of 24): every test on both netlists fails as in gatesim-slice-01, the ring writes
       getting no response (``ring: write of 108 got no response``); the tool row stands
   * - power, ir
     - open: the workload run on the final netlist fails as in gatesim, so there is no activity

drc and lvs pass on the slice for the first time since the first pass, and routing passes on a
full run. The mutants check notes one survivor (an inverted clock at a transit FIFO clock gate)
and passes.
