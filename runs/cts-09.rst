Slice clock gates moved to their registers' middle
==================================================

The transit FIFO has 77 clock gates, which drive 4,385 registers through 715 branch buffers (about
40 or 133 registers a gate, with 5 to 7 or 27 to 30 buffers). Run drt-05 found 64 of them, with
their branches' root buffers, in the box that holds most of the route's last violations. This
experiment moved every clock gate of the slice to the mean place of the registers on its gated
clock, and legalised, just before the tree builder (an added step in the clock tree stage's
pre-tree script, in a build folder of its own on 8 threads from the same placement). The script
was not kept.

::

    cts: 258 clock gates moved to the middle of their registers
    cts: mean register arrival core_clk 465.0 ps, ring_clk 166.4 ps
    worst slack max 0.31
    worst slack min 10.00
    box 83 286 95 317: 1223 cells, 78.1% of 372 um2, 13.00 signal pins per um2

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-07
     - cts-09 (gates moved)
   * - Setup / hold after the tree
     - +0.18 / +10.0 ps
     - +0.31 / +10.0 ps
   * - Hold buffers, functional / shift session
     - 1,914 / 81
     - 1,816 / 81
   * - Hot box, cells and area share
     - 1,220, 78.1%
     - 1,223, 78.1%
   * - Densest 12 by 31 um window on a 6 um grid
     - 77.1% at x 84, y 288 um
     - 77.4% at x 84, y 288 um

Nothing moved in the box. Each gate's registers are spread over the transit FIFO's whole area,
since a gate serves one entry and the entry's bits lie across the FIFO's width, so every gate's
registers have their middle at the same place, the middle of the FIFO, which is where the placer
had already put the gates. The crowding therefore comes from the number of branches rooted at one
place, not from where the gates stand. What follows from it for the next build: place each
gate's branch roots apart (a gate at one end of its entry's registers, or entries grouped by
place), or relieve the box by a density screen at placement. Neither was tried in this session.
