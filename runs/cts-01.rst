First clock tree of the slice
=============================

The slice of ``place-03`` (before scan stitching) was given a clock tree with the stock builder,
clock wires estimated on M5 and a buffer list of ``BUFx12f``, ``BUFx6f`` and ``BUFx4f`` in LVT.
Timing repair then ran in the clock tree hook with the constraints read again, so that the port
budgets count from the mean clock arrival.

The builder put the 252 clock gates and the five SRAMs on one macro tree and balanced their clock
pins against the 5,554 registers without a gate. The gated registers then hang below the gate and
its own small tree, about 100 ps later at SS:

.. list-table::
   :header-rows: 1

   * - Register clock arrival of ``core_clk``
     - SS
     - FF
   * - mean
     - 436 ps
     - 269 ps
   * - earliest to latest
     - 380 to 478 ps
     - 234 to 295 ps

::

    Clock core_clk
     298.09 source latency u_queue_mgr/load1_queue[3]$_DFF_P_/CLK ^
    -151.75 target latency u_queue_mgr/g_queue[13].u_cache_gate/u_icg/CLK ^
     166.41 setup skew

Setup before repair was -235 ps, most of it on clock gate enables, whose gate is clocked early.
Repair brought it to -31.6 ps (``u_queue_mgr`` queue used count, the path known from placement).
Hold repair at FF then added more than 11,300 buffers (+4.6% area) without moving its worst
endpoint, an input port register of ``local_ul`` at -38 ps, and the run was stopped. The port paths
fail hold because their registers sit 60 ps after the mean arrival that the budgets count from.

The tree as built, before repair, gave the slice's timing views for the first top placement.

Experiments on the same placement, judged by the spread of register clock arrivals, each with the
builder alone:

.. list-table::
   :header-rows: 1

   * - Builder setting
     - SS spread
     - Clock buffers
   * - stock
     - 380 to 478 ps
     - not counted
   * - ``-no_insertion_delay``
     - 276 to 482 ps
     - 2,027
   * - ``-no_insertion_delay -balance_levels``
     - 276 to 482 ps
     - 2,027
   * - ``-no_insertion_delay``, clusters of 30 within 60 um
     - 280 to 495 ps
     - 1,911
   * - stock, clock gates sized to their load, gated nets of 64 sinks or fewer left without a tree
     - 282 to 481 ps (clock pin slew up to 851 ps)
     - 1,309

Leaving out the insertion delay makes the free registers earlier, not the gated ones later, so the
spread grows. The cause is the depth below each gate, which the builder does not count when it
balances the gates' clock pins. The next slice run keeps the stock tree and caps hold repair at
4% of the instances, so that the first pass reaches routing; the tree's balance stays open.
