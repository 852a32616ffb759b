Full sign-off of the slice of final-09 (signoff-19)
===================================================

``signoff run signoff/cfw_slice.toml --record -j 4`` with every check, on the slice of final-09
(the current RTL, after the repair stage and its touch-up), signoff 1.6d, from a checkout of
commit bef2660. It ran from 16:58 to 22:30 (5 hours 32 minutes) beside the top's repair stage and
route (top-36, 10 to 12 threads), a touch-up trial (top-37) and the top's sign-off (signoff-top-04,
5 jobs), at a load of 12 to 20 on 15 cores.

It ended SIGNOFF FAIL: 24 checks pass, rtl fails, gatesim, power and ir are open on their pending
rows, and frozen, antenna, rebuilt, levels, faults and record have nothing to judge. Its figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, placement, grid, crossings, lvs, bench (16 of 16),
       macros, coverage, electrical, parasitics, slack (84 of 84), corners, routing, clocks,
       exceptions, sdc, drc, mutants, constrained, goals
     - pass; setup +5.40 ps at SS and hold +2.61 ps, as in signoff-17; drc on 75 of the die's 374
       windows
   * - rtl
     - fail: 4 of 6 items, 3 outputs (``mac_tx_tkeep[3:1]``) and 1,663 of 17,630 register next
       states not matched, behind points left undecided in ``u_egress.crc`` and
       ``u_egress.block_low``, as in signoff-15, where the same check run on its own passed all
       items
   * - gatesim
     - open: all 24 items fail as in the ``tool:`` row, every ring access of each run getting no
       response (Verilator 5.046)
   * - power, ir
     - open: the workload run on the final netlist fails in the same way, so there is no activity

The rtl check's proofs time out under load, and every point that an undecided register feeds is
then counted as not matched. It was started again on its own (``signoff run signoff/cfw_slice.toml --only rtl -j 4``,
signoff-19-rtl) on the same database and checkout, beside the top's sign-off, and passed all 7
items in 38 minutes: 235 of 54,040 compare points, in ``u_egress.crc`` and ``u_egress.block_low``,
rest on 20,000 random cycles rather than a proof. A full run on a
quiet machine, which the slice still lacks, is the next step.
