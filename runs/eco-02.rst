Repair stage on the routed slice, stopped in its route
======================================================

The repair stage (``ECO=1``) ran on a copy of final-03's build folder, on 6 threads at low priority
beside the slice's sign-off and the top's clock tree::

    make ECO=1 THREADS=6 DRT_THREADS=6 -o build/flow/cfw_slice/results/5_2_route.odb slice-final

The shift session read hold -7.76 ps at FF before repair, placed 381 hold buffers to +10.0 ps and
legalised them within 4 um (the locked cells stayed). It touched 761 nets::

    eco shift: 761 nets touched, wires taken off 0

No wire was taken off, although the touched nets were routed, so the reroute of those nets rests on
the router alone. This needs reading before the next run. The router reached 40% of its iteration 0
(345 violations) in 22 minutes at 35.2 GB, and the run was stopped to leave memory for the top's
route. The functional session did not run, and the stage has still not completed on either level.
