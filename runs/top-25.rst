Sample stage columns on repeated feeds, with the scan enable tree
=================================================================

The clock tree stage ran on the placement of ``top-24`` (the ``scan_en`` and ``test_mode`` trees
built in placement) with the new column clocking, at 3 threads::

    make THREADS=3 SLICE_VIEWS=/var/cache/peony/early_views top-cts

On a tap of the builder's tree a column reached its registers over long wires, whose delay stays
at FF while the cells speed up, so ``u_sample_in`` stood 46.7 ps after the core clock flops' mean
at FF and 13.3 ps before it at SS (``top-12``), and the builder balanced the strip's registers
against the taps with chains of buffers. The columns are now taken off the builder. Once its trees
and the slices' branches stand and are balanced, each column gets a tap at its middle, fed from the
port through a ``BUFx12f`` every 50 um along the south strip and up the column, and below the tap a
tree that halves the column by height down to 33 registers a buffer. Delay buffers then bring each
column onto the mean of the other core clock flops, taken over both corners::

    cts: core_clk balanced with 15 delay buffers: slices' port registers 387.8 ps, top's flops 378.1 ps at fast
    cts: ring_clk balanced with 22 delay buffers: slices' port registers 418.0 ps, top's flops 408.2 ps at fast
    cts: u_sample_in on a tap at 6.0 195.4 um, 10 repeaters from the port
    cts: u_sample_out on a tap at 713.8 195.4 um, 12 repeaters from the port
    cts: the rest of core_clk delayed by 0 buffers to -94.3 ps of the latest column
    cts: u_sample_in balanced with 10 delay buffers, 2.9 ps from the other flops' mean
    cts: u_sample_mid1 balanced with 19 delay buffers, -6.2 ps from the other flops' mean
    cts: 264 registers of u_sample_in/u_sample_in_clock_tap_23313 at -13.5 and 8.0 ps from the core clock flops' mean (slow and fast)
    cts: 264 registers of u_sample_out/u_sample_out_clock_tap_23381 at -16.8 and 9.6 ps from the core clock flops' mean (slow and fast)

The tree
--------

Each group's spread from its own mean, with placement parasitics and clock wires estimated on M5
(``core_clk``). The tree is the same before and after repair.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` group, SS / FF
     - ``top-12`` and ``top-19``
     - this run
   * - the top's port registers, 1,217 (limit 42.7 ps)
     - 35.0 / 46.3 ps
     - 26.7 / 18.6 ps
   * - sample stages, 1,056 (limit 42.7 ps)
     - 18.7 / 28.8 ps
     - 15.4 / 7.7 ps
   * - ``u_sample_in`` against the core clock flops' mean
     - -13.3 / +46.7 ps
     - -13.5 / +8.0 ps
   * - slice-facing flops, 4,782, skew
     - 109.5 / 59.8 ps
     - 69.5 / 55.8 ps
   * - all 9,063 flops, skew
     - 110.1 / 81.9 ps
     - 74.3 / 60.0 ps
   * - the six slice pins, skew
     - 27.5 / 26.4 ps
     - 27.5 / 26.4 ps

The builder's tree without the columns is short: before the balance the top's core clock flops
stood at 228.5 ps at FF against 395.5 ps for the slices' port registers, so the balance put 15 delay
buffers ahead of the builder's root (430.0 against 431.8 ps with one buffer in ``top-12``). The
columns, whose feeds run up to 580 um, were then still 94.3 ps early and took 7 to 19 delay
buffers each. The stage took 20 minutes, 19 of them in the tree script and the repair that it runs.

Repair and timing
-----------------

The functional session missed setup at the slices' ``mac_tx_tready`` pins and left a hold miss at a
lockup latch, which the shift session's buffers then covered::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -46.66
    [INFO RSZ-0046] Found 1701 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 332 hold buffers.
    worst slack min -22.49
    shift hold: before repair
    worst slack min -164.31
    shift hold: after repair
    worst slack min 10.00

Each mode's own constraints on the stage's database, read with placement parasitics and propagated
clocks, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``top-19``, setup / hold
     - this run, setup / hold
   * - func, capture, mbist
     - -52.3 / +10.0 ps
     - -128.2 ps (``mac_tx_tready`` into the slices) / +10.0 ps
   * - shift
     - -873.2 / +10.0 ps
     - 0.00 / +10.0 ps
   * - ``scan_en`` into the TAP's falling-edge registers, shift
     - -873.2 ps
     - +1,245.2 ps
   * - ``scan_en`` into the slices' pins, shift
     -
     - +5,376.5 ps

The shift figure of 0.00 ps is the path from ``u_tap/tdo_enable`` into the lockup latch of chain 1,
which borrows time. ``make top-holds`` reads hold +10.0 ps and no endpoint under 10 ps with the
flow's constraints.

The functional miss is the budget of ``mac_tx_tready`` between the top's mean clock arrival and
the slices' port registers. The slices are balanced on the top's flops at FF, and the 15 delay
buffers ahead of the builder's tree slow down more at SS than the slices' branch and view latency
do, so at SS the slices' port registers stand early (pin arrival 209.5 ps and 355.3 ps in the slow
view, against 659.7 ps for the top's flops) and the 340 ps input delay leaves them too little. The
shift session's hold buffers on these inputs take the rest, as in ``top-18`` and ``top-19``.

The scan enable check passes on this database::

    scan-enable: pass top: scan_en reaches 9633 scan flops, 44 clock gates and 6 slices through buffers, and 0 other pins; the 16 scan inputs reach 16 scan data pins

Not checked
-----------

The IR check, flat timing and sign-off's early run on this database, and a slice balance that would
keep the ``mac_tx_tready`` budget at SS. The slices were timed by their early views, whose clock latency the closing
notes put about 40 ps over the routed slice's.
