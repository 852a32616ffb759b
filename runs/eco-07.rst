Repair stage with its sizing session ahead of the scan session (eco-07)
=======================================================================

The stage of commit 0f67d45 (``ECO=local``) ran on drt-09's routed database of the slice, with the
stages before it kept (``make -o`` on their stamps), on 8 threads and 12 for the route. It runs two
sessions on the wires extracted from the routed database.

The first, under the flow's constraints:

* setup repair by resizing, Vt swaps and pin swaps alone, to a 10 ps margin, for 300 passes: 83
  cells resized (36 up, 47 Vt swaps) and 31 pin swaps; the worst setup under those constraints went
  from -34.02 ps to -6.29 ps, the rest being a ``test_mode`` path that the sign-off modes hold at 0;
* hold repair with buffers that keep 20 ps of setup, to 3 ps: 25 buffers, hold from -6.54 ps to
  +3.02 ps;
* 335 nets without wires, left for the second session.

The second, under the shift constraints: one slew buffer, 8 buffers ahead of scan data inputs under
3 ps of hold, and the route of all 369 nets without wires around the existing ones: 3,520, 302, 206,
8 and 0 violations in 14.5 minutes, at 37.7 GB. A first start routed the same changes clean but
stopped before writing its database, since the repair script was edited while it ran; the stage
was run again.

.. list-table::
   :header-rows: 1

   * - Extracted, the stage's own report
     - before (drt-09)
     - after (eco-07)
   * - worst setup, flow constraints
     - -34.02 ps
     - -12.48 ps (the ``test_mode`` group; sign-off: -8.2 ps at SS, run signoff-12)
   * - worst hold, flow constraints
     - -6.54 ps
     - +2.98 ps
   * - worst hold, shift constraints
     - -22.08 ps (with the first session's nets unrouted)
     - +2.98 ps

The incremental global route first stopped on GRT-0116 for the 335 nets, where the whole design
had routed without overflow; it now leaves overflow to the detailed router. Its sign-off is run
signoff-12.
