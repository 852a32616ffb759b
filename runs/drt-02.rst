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
     - ITERATION_2
     - ITERATION_2_TIME
     -

The top's detailed route ran beside it for the first hour and was killed out of memory
(``drt-top-01``).
