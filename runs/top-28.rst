Top on the early slice views: hold repair runs out
==================================================

The top of commit a6519d4 was built to its clock tree stage on the early views of the slice of
run cts-12 (``make THREADS=4 SLICE_VIEWS=... top-cts``), beside the slice's detailed route, to see
whether the top could be placed while the slice routes.

The early views give the slice's registers 70 to 80 ps more clock latency than the routed views of
the same slice (run drt-08), and the ratio between the corners differs too. The tree stage then
balances the slices' port registers against the top's flops with the fast and slow figures pulling
apart::

    cts: core_clk balanced with 14 delay buffers: slices' port registers 394.2 and 555.9 ps, top's flops 346.1 and 587.3 ps at fast and slow
    cts: ring_clk balanced with 21 delay buffers: slices' port registers 425.2 and 648.5 ps, top's flops 399.8 and 677.1 ps at fast and slow

Run top-26, on the routed views of final-03, came within 23 ps on both sides with 6 delay buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27 (routed views of final-03)
     - top-28 (early views of cts-12)
   * - func hold after the tree
     - -15.96 ps, 816 buffers
     - -63.64 ps, 4,747 buffers, cap reached (RSZ-0060)
   * - shift hold session
     - -201.63 to +10.01 ps
     - -200.01 to -39.46 ps, 1,656 buffers, cap reached
   * - func setup after the tree
     - 0.00 ps
     - 0.00 ps

The top is therefore built on the routed slice's views only, and top-28 was not routed.

Top on drt-08's routed views (top-29)
-------------------------------------

The same top was then built to its clock tree stage on the routed views of final-04 (run top-29),
from its floorplan, on 4 threads. The balance came back to top-26's shape::

    cts: core_clk balanced with 6 delay buffers: slices' port registers 321.4 and 482.6 ps, top's flops 294.0 and 495.5 ps at fast and slow
    cts: ring_clk balanced with 17 delay buffers: slices' port registers 386.9 and 608.4 ps, top's flops 364.7 and 614.3 ps at fast and slow

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27 (final-03 views)
     - top-29 (final-04 views)
   * - func setup / hold after the tree
     - 0.00 / -15.96 ps
     - 0.00 / -33.76 ps after 1,139 buffers, cap not reached (RSZ-0064)
   * - shift hold session
     - -201.63 to +10.01 ps
     - -173.42 to +10.01 ps, 78 buffers
   * - ``core_clk`` port flops from their mean, FF / SS (limit 42.7 ps)
     - 26.7 / 36.2 ps
     - 36.2 / 49.0 ps
   * - ``ring_clk`` port flops from their mean, FF / SS
     - not recorded
     - 31.2 / 26.0 ps
   * - sample stages, skew FF / SS
     - 15.4 / 10.3 ps
     - 15.5 / 10.3 ps

The slow-corner spread of the port flops now misses the plan's 42.7 ps, and the functional hold left
after the tree is twice top-27's. Neither was read further in this pass, and top-29 was not routed:
the slice's repair stage (run eco-03) needed the memory that the top's route takes.
