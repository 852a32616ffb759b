The top on the mended RTL and final-09's views (top-35, grt-top-04)
===================================================================

grt-top-04: global route of the new south-strip grid
----------------------------------------------------

ir-top-01 changed the south strip's grid (one M5 strap pair in two, 0.312 um wide, stacks to M8
up to the strip's top VSS rail), and top-34's global route on the old grid had cleared its
overflow only in the last of 15 extra iterations. A trial top was built from synthesis to global
route on 9b62b6a, with final-07's slice views copied aside (``SLICE_VIEWS``), in a build folder of
its own, and stopped before detailed routing: no overflow after 9 extra iterations, 984,794 um of
wire.

top-35: from synthesis on final-09's views (bb5363a)
----------------------------------------------------

``make THREADS=10 DRT_VARS=NUM_CORES=12 top-route`` after final-09's views:

::

    tree stage      setup +2.04 ps; hold repair stopped at its buffer cap (4,732 buffers,
                    RSZ-0060) at -25.27 ps under the flow's constraints
    shift hold      -242.26 ps before repair, 1,632 buffers to the cap, -14.70 ps after
    global route    no overflow after the 14th of 15 extra iterations, 987,582 um of wire

The tree stage's hold met its 10 ps margin on the earlier RTL (top-34); here both sessions reach
their caps, and the repair stage's sizing session, with its 5% cap on the routed wires, is left to
close hold.

The detailed route on 12 threads ended clean in 2 hours 5 minutes at a peak of 17.1 GB:
16,131, 2,540, 1,795, 74 and 0 violations after iterations 0 to 4.

Repair stage, stopped (ac4cf14)
-------------------------------

``make THREADS=10 DRT_VARS=NUM_CORES=12 top-final`` ran the repair stage on the clean route, with
the sizing session estimating every net by placement under the extracted wires (de85416). Under the
flow's constraints it read setup -168.31 ps and hold -127.09 ps before repair; useful skew at 14
clock gates took setup to -131.17 ps, sizing to -13.98 ps, and hold repair at the 5% cap left
-5.76 ps, touching 2,959 nets. The scan session touched 161 nets, and the full reroute of 37,166
signal nets was stopped before it ended, at the end of the working session, so no layout came of
it. These figures are the sessions' own, before any route of their changes.
