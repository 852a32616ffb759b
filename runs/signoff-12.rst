Full sign-off of the slice of eco-07 (signoff-12)
=================================================

From a clone of commit 0f67d45, on copies of eco-07's netlist, database and GDS::

    signoff run signoff/cfw_slice.toml -j 6

It ran for 57 minutes and ended SIGNOFF FAIL: 24 checks pass, slack, gatesim, power and ir are
open, and record fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, grid, crossings, lvs, placement, electrical,
       parasitics, corners, coverage, macros, bench, drc, routing, mutants, constrained, clocks,
       exceptions, sdc, rtl, goals
     - pass
   * - slack
     - open (81 of 84 items): setup -8.2 ps at SS in func, capture and mbist, 4 of 35,490 endpoints,
       -23.6 ps in all, from ``u_regs/select_address[1]`` into ``u_regs/picked[11]``, whose gated
       clock arrives 83 ps before the launching register's; hold passes in every mode and corner,
       worst +1.3 ps at FF in shift and capture (``tod[61]`` into ``tod_q[61]``)
   * - gatesim, power, ir
     - open: the simulator fault of the ``tool:`` row, as in gatesim-04
   * - record
     - fail: the figures of ``runs/signoff.csv`` are those of the first pass (synthesized cells
       81,237 against 84,792 now, setup -210.9 ps against -8.2 ps, hold -480.7 ps against +1.3 ps)

Against signoff-11 (eco-06) setup went from -34.0 ps (31 endpoints) to -8.2 ps (4 endpoints), hold
from -4.6 ps to +1.3 ps, and electrical, clocks, drc, lvs and routing still pass after the repair
stage's route.
