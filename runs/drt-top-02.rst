Bounded detailed route of the top
=================================

The top of ``grt-top-02`` (placed on the slice's clock tree views, trees of ``top-07``) was routed
in detail alone on the machine, on 10 threads, with the flow of commit 6681ca5, the bound of ``flow/drt.mk`` (iterations 0 to 2)
and the routing rules of ``flow/cfw_top/route.mk``. The global route was not run again: the route
stage's hash changed only through a comment in ``flow/drt.mk``, so the stamp was renewed by hand and
the detailed route started from the database of ``grt-top-02``. The slices are the abstracts of the
routed slice, which block M1 to M5 over them.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Elapsed
     - Peak memory
   * - 0
     - 23,628
     - 36 minutes
     - 14.8 GB
   * - 1
     - 5,444
     - 38 minutes
     - 15.3 GB
   * - 2
     - 4,764
     - 9 minutes
     - 15.3 GB

The whole route took 1 hour 26 minutes, with 857 mm of wire, and left 4,764 violations and no
antenna violations:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    108      0     62      0      9      0      3      0
    EOL                  0    271      0     49      0    101      0     10      0      7      0      0
    Metal Spacing       88     90      0    434      0    198      0     14      0    126      0      0
    Recheck             13    341      0    244      0     32      0      2      0      0      0      0
    Short                0    335      8     56      1    338      1      5      0     28      0      0
    eolKeepOut           0   1014      0    177      0    540      0     43      0     15      0      1

Of the 4,133 violations that the sign-off's routing check lists (run ``signoff-top-01``), 4,128
lie within 30 um of the south edge, in the strip where the top's logic, the bus stages and the
supply straps share M2 to M4.
