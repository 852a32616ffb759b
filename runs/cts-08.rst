Slice clock tree without BUFx12f, against the route's hot box
=============================================================

Run drt-05 found 659 of its 690 remaining violations in one 12 by 31 um box of the transit FIFO,
where 64 clock gates, 443 registers and 199 BUFx12f branch buffers cover 78% of the area. This
experiment builds the slice's clock tree of commit 8cb65f5 (as cts-07) with BUFx12f taken out of
the tree builder's list (``CTS_BUF_LIST="BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L"`` on the command
line), in a build folder of its own on 8 threads beside the route, from the same placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-07 (BUFx12f, BUFx6f, BUFx4f)
     - cts-08 (BUFx6f, BUFx4f)
   * - Mean register clock arrival, core_clk / ring_clk, SS
     - 466.1 / 166.9 ps
     - 525.3 / 182.9 ps
   * - Setup after the tree, SS
     - +0.18 ps
     - -9.89 ps
   * - Hold after the tree, functional and shift
     - +10.0 ps
     - +10.0 ps
   * - Buffers, functional session (scan inputs, hold)
     - 1,263, 1,914
     - 1,295, 2,335
   * - Hold buffers, shift session
     - 81
     - 155
   * - Hot box: cells, area share
     - 1,220, 78.1%
     - 1,230, 72.3%

::

    box 83 286 95 317: 1230 cells, 72.3% of 372 um2, 13.00 signal pins per um2
      masters: {SDFHx1 443} {OA22x2 241} {BUFx6f 208} {AND4x1 83} {ICGx1 64} {BUFx2 58} ...

Smaller buffers take six points off the box's area share, but the branches keep their number
(208 BUFx6f against 199 BUFx12f): the tree builder still gives each gate's few registers a root
buffer and a second level. The tree is 59 ps later, setup misses by 9.9 ps and hold repair needs
more buffers in both sessions. Not kept. The cause to work on is the number of branch buffers
below the transit FIFO's gates and the cluster's density, not their size. This database was not
routed.
