First detailed route of the slice
=================================

The slice of ``grt-03`` was routed in detail by the flow's stock settings on 8 threads, with no
iteration bound. The first three iterations took about an hour each, and the router then stalled:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Elapsed
   * - 0
     - 40,445
     - about 65 minutes
   * - 1
     - 6,618
     - about 70 minutes
   * - 2
     - 5,334
     - 60 minutes

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    149      0    105      0
    EOL                  0    310      0    123      0     50      0      4
    Metal Spacing      120    102      0    927      0    158      0     42
    Recheck             11    356      0    250      0     23      0      0
    Short                0    211      6    109      2     99      1      7
    eolKeepOut           0   1452      0    433      0    265      0     18
    [INFO DRT-0267] cpu time = 07:15:59, elapsed time = 00:59:44, memory = 28603.56 (MB), peak = 35133.93 (MB)
    Total wire length = 819249 um.

Most violations are end-of-line keep-outs on M2 and metal spacing on M3, the layer that global
route had found 62% used (``grt-03``). At this pace the router would not have finished in the
session, and a detailed route writes no database until it ends, so the run was stopped in its
fourth iteration. The first pass now ends detailed routing after its iteration 2, three iterations in all (``flow/drt.mk``),
and goes on to GDS and sign-off with the violations listed. The density of M2 and M3 in the slice,
which holds three times the planned cells, is the cause to work on.
