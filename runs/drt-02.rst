Bounded detailed route of the slice
===================================

The slice of ``grt-03`` was routed in detail again on 10 threads with the bound of
``flow/drt.mk``, which ends the router after its iteration 2. The iterations gave the same counts
as in ``drt-01``, since the router repeats exactly:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Elapsed
     - Peak memory
   * - 0
     - 40,445
     - 40 minutes
     - 32.7 GB
   * - 1
     - 6,618
     - 54 minutes
     - 36.1 GB
   * - 2
     - 5,334
     - 50 minutes
     - 36.1 GB

The top's detailed route ran beside it for the first hour and was killed out of memory
(``drt-top-01``).

The whole route took 2 hours 23 minutes and left 5,334 violations, the same as ``drt-01`` after
the same iteration, and no antenna violations:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    149      0    105      0
    EOL                  0    310      0    123      0     50      0      4
    Metal Spacing      120    102      0    927      0    158      0     42
    Recheck             11    356      0    250      0     23      0      0
    Short                0    211      6    109      2     99      1      7
    eolKeepOut           0   1452      0    433      0    265      0     18
    [INFO ANT-0002] Found 0 net violations.
