Slice detailed route without spacing rules below the clock gates
================================================================

The global route of grt-06 (commit 1a57367, spacing rule cleared on the gated trees) was routed in
detail with the flow's settings on 12 threads, beside a top clock tree run on 3 threads and a
sign-off gate-level run on 2::

    make slice-drt

.. list-table::
   :header-rows: 1

   * - Iteration
     - drt-05, violations after it
     - drt-05, elapsed
     - drt-06, violations after it
     - drt-06, elapsed
   * - 0
     - 42,145
     - 46 min
     - 33,844
     - 12.8 min
   * - 1
     - 8,364
     - 64 min
     - 4,488
     - 15.9 min
   * - 2
     - 6,120
     - 62 min
     - 3,115
     - 10.8 min
   * - 3
     - 1,522
     - 52 min
     - 103
     - 4.3 min
   * - 4
     - 808
     - 32 min
     - 7
     - under a minute
   * - 5
     - 690
     - 26 min
     - 1
     - under a minute

The route took 48 minutes in all (the router itself 2,842 s), against 6 hours for nine iterations
of drt-05 that had not ended. Its memory peaked at 35.0 GB. The wire is 880,334 um. After the
fourth iteration the violations were spread in small numbers over M2 to M5::

    [INFO DRT-0199]   Number of violations = 103.
    Viol/Layer          M1     M2     M3     V3     M4     M5
    Metal Spacing        1      4     12      0      4      0
    Short                0      8      3      0      9      0
    eolKeepOut           0     27      1      0      6      0

From iteration 5 to the flow's bound of 64, one violation stayed::

    violation type: Metal Spacing
        srcs: inst:u_desc_sram/u_macro net:g_bank\[2\].u_sram/macro_read_data\[0\]
        bbox = (92.5760, 30.2400) - (92.6000, 30.2880) on Layer M4

It is an M4 wire of a read data net of the second queue SRAM that passes 24 nm from the
descriptor SRAM's M4 obstruction. It was not fixed in this run, and sign-off's drc and routing
checks will report it.

The cause found from drt-05 was the right one. With the double-spacing rule off the 514 nets
below the clock gates, the transit FIFO's hot box no longer holds the last violations, and the
route converges in its opening passes. The thread count was raised from 8 to 12 in the same
commit, which accounts for about a third of the shorter iterations (the router's CPU time at
iteration 0 was 2 h 18 min, against about 6 h for drt-05's first three iterations).
