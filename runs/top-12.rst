Top clock trees of top-11 again, and why legalisation fails
===========================================================

The top was synthesized and placed again on the early views of the rebuilt slice (written after its
clock tree, 18:54 UTC), at 4 threads. Placement repeated ``top-10``: chain 9 gave two first stages
of ``tck`` to chain 10, and the chains hold 602 to 603 flops with 39 lockup latches. The clock tree
stage then ran with the shift constraints of commit f1f792f and the tree script of ``top-11``::

    make SLICE_VIEWS=/var/cache/peony/views_early THREADS=4 top-place
    make SLICE_VIEWS=/var/cache/peony/views_early THREADS=4 top-cts

The stage repeated ``top-11`` exactly, up to the failure::

    [INFO RSZ-0046] Found 3287 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1052 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  hold27631
    [INFO DPL-0035]  hold27680
    [INFO DPL-0035]  hold27516
    [ERROR DPL-0036] Detailed placement failed.

Cause of the legalisation failure
---------------------------------

The repair script now writes its database when legalisation fails (``4_1_unplaced.odb``). The
three cells are hold buffers of the MAC inputs ``mac_rx_tuser[2]``, ``mac_rx_tvalid[0]`` and
``mac_rx_tuser[0]``. Repair put each at its port, on the north edge at y = 362.4 to 362.5 um, over
slices 0 and 2. Rows stop at the slices' north edge (360.7 um), so the nearest rows are in the west
margin and channel 2, 26 to 34 um to the side, beyond the legaliser's 500 sites (27 um). The rows
beside the sample stages were not crowded: the west margin, channels 2 and 4 and the east margin
are 6 to 11% used, and no 20 um band of them more than 20%.

The hold misses at the MAC inputs (down to -34.8 ps before repair) come from their budget. The
minimum input delay of 0 counts from the top's mean clock arrival, and the slice's view asks its
``mac_rx`` data to stay 262.6 ps after its clock pin at FF, which is about that mean, while the
path through the port buffer takes about 20 ps.

Cause of the sample stage's hold miss
-------------------------------------

The miss that repair left, -61.06 ps at ``u_sample_mid1/q[6]/SI``, is a chain hop from
``u_tod/base_b[11]`` in the south strip into the column's lowest register (-99.7 ps before repair).
Repair held that endpoint at -61.06 ps for its last 4,000 iterations while it added buffers
elsewhere. The columns are the latest sinks of the core clock at FF. The tree script now reports each
tap's registers against the mean of the top's core clock flops::

    cts: 264 registers of u_sample_in/... at -13.3 and 46.7 ps from the core clock flops' mean (slow and fast)
    cts: 264 registers of u_sample_mid1/... at -20.0 and 34.4 ps from the core clock flops' mean (slow and fast)
    cts: 264 registers of u_sample_mid2/... at -21.6 and 16.7 ps from the core clock flops' mean (slow and fast)
    cts: 264 registers of u_sample_out/... at -27.7 and 10.6 ps from the core clock flops' mean (slow and fast)

Each tap reaches its column over long wires (to x = 6 and 714 um, up to y = 195 um), whose delay
does not shrink at FF. The tree builder balances the strip's registers against them with chains of
buffers (17 ``BUFx12f`` in a row, 190 ps at FF, on the path to ``u_tod``), whose delay does. So the
columns are early at SS and late at FF, and the strip's registers behind the chains are the latest
at SS. The hop from the strip into a column's register is then short in wire and long in skew at
FF.

The tree
--------

The spreads are each group's largest distance from its own mean, before repair, with placement
parasitics and clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` group
     - SS
     - FF
   * - the top's port registers, 1,217 (limit 42.7 ps)
     - 648.0 to 717.4 ps, 35.0 ps
     - 417.6 to 486.3 ps, 46.3 ps
   * - sample stages, 1,056
     - 648.0 to 681.5 ps, 18.7 ps
     - 430.0 to 486.3 ps, 28.8 ps
   * - slice-facing flops, 4,782
     - 636.5 to 746.0 ps (skew 109.5 ps), 59.9 ps
     - 407.3 to 467.1 ps (skew 59.8 ps), 40.8 ps
   * - all 9,063 flops
     - 636.5 to 746.7 ps, 59.3 ps
     - 404.4 to 486.3 ps, 54.4 ps
   * - the six slice pins, skew
     - 27.5 ps
     - 26.4 ps

At SS the port registers are now within 42.7 ps (50.3 ps in ``top-09``), and at FF they are not,
since ``u_sample_in`` stands 46 ps after their mean. The balance reads the early view's shortest
clock tree path (274.7 ps at FF for ``core_clk``, 273.6 ps for ``ring_clk``)::

    cts: core_clk balanced with 1 delay buffers: slices' port registers 430.0 ps, top's flops 431.8 ps at fast
    cts: ring_clk balanced with 23 delay buffers: slices' port registers 423.0 ps, top's flops 420.6 ps at fast

Run time of the stage
---------------------

A first attempt sat 22 minutes in the repair's second reading of the flow's constraints and was
stopped. The tree script read them once for its balance and the repair read them again. With their
exceptions over thousands of scan inputs loaded, OpenSTA writes out every exception's pins in each
path tag, and both the arrival report and sign-off's arrival helper read tags. The script now reads
the constraints once, in the repair, and tells the corners apart by size in its own arrival report.
The stage then took 7 minutes, with the same arrivals and balance to 0.1 ps as the stopped
attempt, and the repair of ``top-11`` (1,052 buffers, -61.06 ps, the same three cells unplaced).

Before that, a trim of the slice-facing flops was tried, which gave a delay buffer to every leaf
net whose flops all stood more than half a buffer below the group's mean at both corners. Three
rounds gave 24 leaf nets a buffer and moved the group from 59.5 to 58.8 ps at SS, since the tails
are the branches behind the builder's chains, not early leaves. It was stopped and left out.

Not checked
-----------

Nothing after the failed legalisation: the shift session, timing in each mode, and the IR and
scan checks. The hold figures before repair come from ``make top-holds`` on the tree's database
(``4_1_tree.odb``) with the flow's constraints.
