First run of the repair stage on the routed slice
=================================================

The repair stage on the routed database had never run. Before its first run on the slice it was
tried on a small routed block of the flow's examples (the asap7 ``gcd``, outside the repository).
Three faults came out there, each fixed in the stage's scripts:

* The router, run in the same session after ``extract_parasitics``, reported pins of nets that
  repair had not touched as not visited (DRT-0206), or crashed. A plain ``detailed_route`` on the
  same routed database, without extraction, passed. Extraction now runs in sessions of its own
  (``flow/eco_timing.tcl``), before and after each repair, and the repair session reads their SPEF.
* Legalisation with the flow's padding moved cells on 416 nets for 3 new buffers. The cells that
  repair leaves alone are now locked while it runs.
* Setup repair stopped with RSZ-0074 (a changed net's global route incomplete) after
  ``global_route -start_incremental``, and crashed without it. The stage now reports the stop and
  goes on to hold repair and routing.

With these, both sessions ended on the small block with a routed, clean database.

On the slice of drt-06, the names of 297 nets equal those of inserted cells (see gatesim-slice-03),
so the SPEF read of the first attempt took their nodes for the cells' pins. The rename now runs on
the router's database ahead of the stage, and the stage was started again with ``make ECO=1
slice-final``. The shift session found the routed slice 5.14 ps short of hold at FF::

    eco shift: before repair
    worst slack max 1740.07
    worst slack min -5.14
    [INFO RSZ-0046] Found 436 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 423 hold buffers.
    eco shift: 843 nets touched, wires taken off 0
    [INFO DRT-0199]   Number of violations = 885.
    [INFO DRT-0199]   Number of violations = 167.
    [ERROR DRT-1231] Pin u_local_ul/g_queue\[4\].desc_room\[0\]$_SDFF_PP0_/SI does not have access point

The router stopped in its third iteration, 25 minutes in, at a scan input whose access the new
buffers and the rerouted wires around it had closed. The functional session did not run. The
stage now takes the wires off the nets of every cell within 2 um of such a pin and routes again,
up to four times, but that has not run on the slice. The slice's GDS of this pass was built
without the stage (``ECO=0``), so the shift hold miss of 5.14 ps and drt-06's one violation go to
sign-off as they are.
