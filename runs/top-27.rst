Top on the routed slice's views, routed clean
=============================================

The top was built with ``make top-abstract`` on final-03's views, with the scan enable trees
(top-24), the sample stage columns on repeated feeds (top-25), and the slices balanced against the
top's flops over both corners instead of at FF alone.

Run top-26 (commit f7d3826 and the balance change) balanced ``core_clk`` with 6 delay buffers::

    cts: core_clk balanced with 6 delay buffers: slices' port registers 311.4 and 465.3 ps, top's flops 288.3 and 487.6 ps at fast and slow

and then failed legalisation after hold repair::

    [INFO DPL-0035]  hold26540
    [ERROR DPL-0036] Detailed placement failed.

``hold26540`` (BUFx2) feeds only ``u_slice0/mac_rx_tvalid`` and was left at the north edge beside
its port, above the slices, where no row lies within the legaliser's reach. The hold step that
moves such cells looked only for a load inside the core. It now falls back to the driver inside
the core (commit 53f694d), and on top-26's unplaced database the buffer then legalises.

Run top-27 (commit 53f694d) went through:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19 / top-25 (early views)
     - top-27 (routed slice views)
   * - func setup after the tree
     - -52.3 / -128.2 ps
     - 0.00 ps
   * - func hold after the tree
     - +10.0 / +10.0 ps
     - -15.96 ps (a time of day port register, 816 buffers)
   * - shift hold session
     - to +10.0 ps
     - -201.63 to +10.01 ps
   * - port flops from their mean, FF / SS (limit 42.7 ps)
     - 46.3 / 35.0 ps; 18.6 / 26.7 ps
     - 26.7 / 36.2 ps
   * - global route
     - no overflow (grt-top-03)
     - no overflow, 976 mm
   * - detailed route
     - 4,764 after a bounded route (drt-top-02)
     - 14,013, 2,450, 1,428, 117 and 0 after iterations 0 to 4; 2 h 1 min, 17.5 GB

GDS and the views at SS, TT and FF were written. The top's sign-off, flat timing, the netlist checks
on its netlist and ``make views`` were not run in this pass.
