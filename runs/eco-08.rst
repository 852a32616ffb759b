Repair stage with useful skew at clock gates (eco-08, signoff-13)
=================================================================

The stage of commit afee0c5 (``ECO=local`` with ``eco_skew.tcl``) ran on drt-09's routed database of
the slice in a build folder of its own, the stages before it kept (``make -o`` on their stamps), on
8 threads and 12 for the route. In the sizing session, on the extracted wires:

* useful skew delayed the clock input of 17 clock gates whose registers or enable had under 10 ps of
  setup, one to four BUFx4f each, while hold at their registers and enable kept 10 ps and the
  paths their registers start kept their margin; the ``picked`` gate took four, its registers
  going from -35.2 to +24.1 ps of setup, their hold from 53.4 to 16.1 ps, and the paths that
  they start from 311.9 to 243.1 ps;
* resizing then changed 22 cells (10 up, 12 Vt swaps) and swapped 28 pin pairs, and 26 hold
  buffers took hold to +3.02 ps.

The scan session put 10 buffers ahead of scan data inputs under 3 ps of hold and routed all 225 nets
without wires around the existing ones: 933, 93, 77, 1, 1 and 0 violations in 16.5 minutes at
37.9 GB. The stage's own extracted report after it read hold +1.22 ps in both sessions.

signoff-13 ran the layout and timing checks on copies of its netlist, database and GDS, from a
clone of afee0c5, with ``--record``::

    signoff run signoff/cfw_slice.toml --only lock,design,size,structure,equiv,grid,crossings,lvs,placement,electrical,parasitics,corners,slack,macros,drc,routing,constrained,clocks,exceptions,sdc,goals,record --record -j 4

19 checks pass, drc, lvs, routing, electrical and clocks among them. slack stays open at one
endpoint: setup -8.1 ps at SS in func, capture and mbist at the enable of
``u_regs/g_match[10].u_key_gate``, from ``u_regs/select_address[1]``, whose gate the skew step
delayed by one buffer (-8.3 to +9.2 ps in the session) and stopped at the hold margin; hold passes
in every mode, worst +1.5 ps. goals errs only because the bench was not in the run, and the record
renewed the slice's figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - eco-06 (signoff-11)
     - eco-07 (signoff-12)
     - eco-08 (signoff-13)
   * - setup at SS, func
     - -34.0 ps, 31 endpoints
     - -8.2 ps, 4 endpoints
     - -8.1 ps, 1 endpoint
   * - hold, worst mode and corner
     - -4.6 ps, 5 endpoints
     - +1.3 ps
     - +1.5 ps
