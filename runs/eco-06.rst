Repair stage in its scan scope on final-05's route (eco-06, signoff-11)
=======================================================================

The stage of commits f3b236e and 083e482 ran on drt-09's routed database with ``make ECO=scan slice-abstract``
(on 12 threads for the route). Under the shift
constraints, on the wires extracted from that database, it:

* repaired slew and load at their limits, without margin: one slew miss, one buffer;
* put a BUFx2 straight ahead of each scan data input under 3 ps of hold: 18 pins;
* took the wires off the 38 nets that these changes touched (19 had none left) and routed them
  around the existing wires: 155, 62, 1, 1 and 0 violations, about 25 minutes, at 37.6 GB, the
  router holding the whole design in memory as for a full route.

A first trial of the same session without routing estimated the wires again after each round; its
second round then found 109 more pins, all from the change of parasitics, so the stage runs one
round on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-05 (signoff-09, signoff-10)
     - eco-06 (signoff-11)
   * - setup at SS, func, capture and mbist
     - -34.0 ps, 31 endpoints, -0.506 ns in all
     - -34.0 ps, 31 endpoints, -0.508 ns in all
   * - hold at FF, func
     - -6.5 ps, 11 endpoints, all scan hops
     - -4.6 ps, 5 endpoints, functional D pins: ``u_regs/gcl_cycle_inverted[31]`` into
       ``u_gate/cycle_left[31]``, the same unit's ``[28]`` and ``gate_enable_inverted`` into
       ``u_gate/state[0]``
   * - slew at SS
     - 1 pin at 0.3219 ns
     - passes

signoff-11 ran ``--only slack,electrical -j 4`` on copies of eco-06's netlist, database and GDS.
The electrical check passes but for its pending row, which nothing now fails. The stage changes no
functional path and leaves setup where it was, so it is now the default (``ECO ?= scan``). The
remaining hold misses are functional paths from the register unit into the gate scheduler; the
scope does not buffer D pins, since a buffer there delays a functional path.
