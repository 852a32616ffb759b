Slice detailed route without an iteration bound, fixed RTL
==========================================================

The slice was built from an empty build folder on commit a727c31 with 8 threads: synthesis in
2 minutes, floorplan and placement in 8, the clock tree stage with its shift session in 9 (the
figures of cts-06 again: setup +0.18 ps, hold +10.0 ps, 3,179 and 55 hold buffers) and global
route in 35 (1,086,690 um, no overflow, as grt-05). This machine ran those stages about four times
faster than rebuild-01's. The detailed route then ran with no iteration bound, alone but for the
top's clock tree runs on 4 threads, CI's pieces and a second slice clock tree stage (cts-07).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 42,145
     - 46 min
   * - 1
     - 8,364
     - 64 min
   * - 2
     - 6,120
     - 62 min
   * - 3
     - 1,522
     - 52 min
   * - 4
     - 808
     - 32 min
   * - 5
     - 746 at 70% when this record was written
     - over 25 min

Iteration 0 gives drt-04's and rebuild-01's count exactly, and iteration 1 drt-04's. From
iteration 3 on the count halves each iteration until the fifth, which removes few. The router's
memory peaked at 35.6 GB. After iteration 4 the violations lie on M2 to M5, with no class
dominating::

    [INFO DRT-0199]   Number of violations = 808.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0     43      0     32      0
    EOL                 17      0     16      0     12      0      2
    Metal Spacing       28      0    136      0     84      0     17
    Recheck              7      0     10      0      3      0      0
    Short               36      5     45      2     55      2      7
    eolKeepOut          69      0     59      0    106      0     15

Against the first pass's bounded route (drt-02: 5,334 after iteration 2) and iteration 0's 42,145
(11,082 M2 end-of-line keep-outs, 6,043 M2 rechecks, 3,190 M3 spacing), the route on the fixed RTL
comes down to 808 by iteration 4. The route had not ended when this record was written, so there
is no routed database, no repair stage and no GDS from it yet. Not done: the marker map by region
has not been read for this route, and the route's later iterations are not in this record.
