First global route of the slice
===============================

The slice of ``cts-02`` was routed globally on M2 to M5 with the platform's 25% capacity reduction
on every layer and the clock nets on M4 and M5. The router needed its extra iterations, which
dropped the clock tree's non-default rules on the transit FIFO's gated nets, and then finished
without overflow after 22 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              723956        322358           44.53%             0 /  0 /  0
    M3             1040697        648411           62.31%             0 /  0 /  0
    M4              798320        186568           23.37%             0 /  0 /  0
    M5              767077        259916           33.88%             0 /  0 /  0
    Total          3330050       1417253           42.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 991422 um

M3, the only vertical layer below the straps' layer besides M5, carries most of the demand. With
global route parasitics the worst setup slack fell from +0.2 ps (placement estimate after the clock
tree) to -84.6 ps on 683 endpoints, mostly the gate unit's cycle counters and clock gate enables of
the transit FIFO. The flow's repair at global route reached about -37 ps after 290 passes, then swung
between -37 and -81 ps for another 870 passes without converging, on the gate unit's cycle
counters and accumulators, and the run was stopped after 1,160 passes. No routed database was
written, and the hold repair, detailed route, fill and GDS did not run. The gate unit's
``cycle_left`` and accumulator paths need a pipeline stage or a shorter carry before the slice is
routed again, as placement had already shown them within a few ps of the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-01``
   * - global route overflow
     - 0
   * - wirelength
     - 991 mm
   * - worst setup slack at SS, global route parasitics, before repair
     - -84.6 ps (683 endpoints)
   * - repair at global route
     - -37 to -81 ps over 1,160 passes, stopped
