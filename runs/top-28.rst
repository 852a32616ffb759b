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
