Clock trees of the top
======================

The top of ``top-06`` was given the stock clock trees and the repair hook of the slice. The first
attempt spent its setup repair on ``u_slice0/scan_en`` at -654 ps: the slice's views time
``scan_en`` against the core clock, since the flow leaves it free. The hook now leaves the slices'
``scan_en`` and ``scan_in`` pins out of setup repair too, as it already did for the scan flops, and
the tree was built again.

::

    [INFO CTS-0098] Clock net "core_clk"          Sinks 49    Path depth 4 - 5
    [INFO CTS-0098] Clock net "core_clk_regs"     Sinks 2923  Path depth 10 - 11
    [INFO CTS-0101]  Average sink wire length 470.80 um
    [INFO RSZ-0046] Found 13404 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1842 hold buffers.
    cts: hold repair stopped: RSZ-0060
    worst slack max -121.67
    worst slack min -195.31

The tree builder balances the register tree against the slices' clock pins, whose views give 262
to 386 ps of insertion at FF. It did so with 16 delay buffers at the root of the register tree
(about 175 ps at FF), and the register tree then spreads over the whole die with long wires, such
as one buffer of 154 ps and a leaf of 130 ps to the sample bus column at the west edge. At FF the
registers of that column are clocked at 930 ps, while the registers behind clock gates, which the
builder hangs on the slices' tree, are clocked at about 465 ps. The worst hold path before repair
was a ``sample_in`` port into its first stage (-444 ps), whose input delay counts from the mean
clock arrival.

A second tree was built beside it from the same placement with tighter sink clusters (40 um, 16
sinks) and buffers at most 40 um apart. Its register tree had a longer average sink wire (705 um)
and detailed placement after the tree failed (DPL-0036), so that run was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-07``
   * - worst setup slack at SS after repair
     - -121.7 ps
   * - worst hold slack at FF after repair (20 ps margin in repair)
     - -195.3 ps
   * - hold buffers (cap 4%)
     - 1,842

The top's tree needs its own structure: the gated branches and the sample columns balanced against
the register tree, and the slices' pins reached earlier by their insertion, not the registers
delayed. That is open.
