Repair stage on the routed slice, first completed run
=====================================================

The repair stage ran on a copy of the drt-08 build folder, with 8 threads for repair and 12 for the
route::

    make ECO=1 THREADS=8 DRT_THREADS=12 -o build/flow/cfw_slice/results/5_2_route.odb slice-final

First try
---------

The first try used the stage of commit a6519d4: a shift hold session, then a functional session,
each routing only the nets that it touched. Its shift session placed 493 hold buffers (1,003
endpoints under the 10 ps margin, -12.89 ps at FF before repair). 1,773 nets were touched, and all
of them came to the wire step already without wires. The router's first attempt stopped at a pin
without an access point (DRT-1231); the stage took the wires off the 227 nets around it and routed
again. That route fell from 4,633 violations to 1,479 after four iterations and stayed at 1,479 for
the remaining 60, with shorts and end-of-line spacing on M2 and M3 against the wires it kept (758
shorts, 392 end-of-line keep-outs). The first start of this try was killed for memory by the
kernel beside a sign-off run.

Second try
----------

The stage of commit f12337b runs the functional session first and leaves its changes unrouted,
then the shift session, and then takes the wires off every signal net and routes them all on their
guides.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - functional session
     - setup -52.63 ps at SS and hold -12.89 ps at FF before (flow constraints, extracted); 23
       buffers for slew, 543 cells resized, 2 buffers for setup (RSZ-0062, not all repaired), 941
       hold buffers; 3,365 nets touched
   * - shift session
     - hold -37.22 ps before, on the functional session's changes without wires; 266 hold buffers;
       525 nets touched
   * - route of all 91,304 signal nets
     - 34,595, 5,499, then 159, 4 and 0 violations after iterations 0 to 5; 57 minutes, 36.7 GB
   * - after repair, extracted, flow constraints
     - setup -85.89 ps at SS (total -4,267 ps), hold +6.87 ps at FF; shift hold +6.87 ps

Hold closes, but setup ends 33 ps worse than it started. The setup repair was judged on the old
wires, and every net was then routed again: the new route is not the one that was timed. The stage
therefore does not yet serve as the default. Sign-off's slack and electrical checks on its result
are in run signoff-08.
