Full sign-off of the slice on the mended RTL (signoff-15)
=========================================================

``signoff run signoff/cfw_slice.toml -j 6 --record`` with every check, on the slice of final-06
(commit 3e5bf0b, the checkout at cbd1fa5), signoff 1.6d. It ran for 2 hours 38 minutes beside the
top's clock tree and detailed route (top-34, 4 and 8 threads) and a bench and mutants run of the
top on 2 jobs, at a load of 10 to 16 on 15 cores.

It ended SIGNOFF FAIL: 24 checks pass, rtl fails, gatesim, power and ir are open on their pending
rows, and frozen, antenna, rebuilt, levels, faults and record have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (16 of 16), coverage, mutants, size, equiv, structure, crossings,
       placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical,
       sdc, constrained, exceptions, goals
     - pass
   * - rtl
     - fail: 4 of 6 items, 3 outputs (``mac_tx_tkeep[3:1]``) and 1,665 of 17,685 register next
       states not proved, after 97 points stayed undecided (``u_egress.crc``, ``u_egress.ptp_term``,
       ``u_rx_parse.crc``, ``u_rx_parse.data_next``)
   * - gatesim
     - open: all 24 items fail as in the ``tool:`` row, every ring write of each run getting no
       response
   * - power, ir
     - open: the workload run on the final netlist fails in the same way, so there is no activity

The rtl check was run again on its own, on the same database and checkout, while the top routed
on 8 threads (``signoff run signoff/cfw_slice.toml --only rtl``, 20 minutes): all 7 items pass,
217 of 217 outputs and every register proved, and 17 of 54,365 compare points rest on 20,000
random cycles. Under the load of the full run, the proofs of the two CRC registers timed out, and
every point that they feed was left unproved, which the check counts as a failure. A full run on
a quiet machine has not been made, so the slice has no run in which every check passes or is on
its pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +5.8 / +109.5 / +154.7
     - +0.7 / +4.1 / +0.8
   * - shift
     - +1,748.8 / +1,841.8 / +1,897.8
     - +3.1 / +4.1 / +0.8
   * - capture
     - +5.8 / +111.1 / +155.0
     - +3.1 / +4.1 / +0.8
   * - mbist
     - +5.8 / +109.5 / +154.7
     - +0.7 / +4.1 / +0.8

* Clocks: core clock port skew 22.8 ps at SS against 42.7 ps, ring clock 6.0 ps against 200 ps.
* Electrical: no slew or load over its limit, worst slew 313.6 ps at SS against 320 ps.
* Size: 77,791 cells, buffers and ties aside, against 81,000.
* Routing: 900,054 um of wire, no open net, no rule violation. drc: no violation in 75 of 374
  windows.
* Bench 16 of 16, coverage 96.4% of lines and 95.3% of branches, mutants 29 of 30 and 20 of 20
  (survivor: the transit FIFO's clock gate on the inverted clock, as in tests-03).

``runs/signoff.csv`` takes this run's 15 figures.

The project's stand-in for the gate-level check, ``make slice-gatesim``, was run on final-06's
synthesized and final netlists after it: 48 of 48 runs pass on each (all twelve bench runs from
three random starts and from all ones), and the bench built with the constant period prints the
same lines as the RTL bench in all 48 runs (run gatesim-slice-04, 21 minutes on 2 threads).
