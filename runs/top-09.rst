Clock trees of the top by script
================================

The 30.24 um top of ``top-08`` was given the top's own clock script (``flow/cfw_top/cts.tcl`` and
``cts_finish.tcl``, commit d71c610, with the constraints of 08964fe) in the flow's clock tree stage::

    make top-cts BUILD=build/flow_south30 TOP_SOUTH=30.24 SLICE_VIEWS=.../pass1/flow/cfw_slice/results THREADS=4

Ahead of the tree builder, each sample stage column was put on a tap at its middle and the slices'
clock pins were taken off. After it, each clock port reaches the six pins through a root, two
repeated halves and six leaves, and the script balances the slices' port registers against the
mean of the top's flops at FF. For the slices it reads the views' shortest clock tree path (191.5
ps for ``core_clk`` at FF, 300.7 ps at SS). That choice came from the routed slice of the first
pass, timed alone with its own parasitics: its port registers are clocked 228 to 254 ps (MAC ports)
and 153 to 254 ps (south ports) after its pin at FF, near the short end of the views' 191 to 507 ps.
A first tree balanced to the middle of that range (349 ps) clocked the slices' pins 110 ps early,
and left -238 ps of setup on the MAC ports, which pass straight into the slices, and -136 ps of hold
on the slices' downlink outputs before repair.

::

    cts: core_clk at fast: slices' port registers 339.4 ps (pins and 191.5 in the view), top's flops 377.3 ps
    cts: core_clk balanced with 3 delay buffers: slices' port registers 368.7 ps, top's flops 375.8 ps at fast
    cts: ring_clk balanced with 2 delay buffers: slices' port registers 213.7 ps, top's flops 206.8 ps at fast

The spreads below are each group's largest distance from its own mean, at SS and FF, with the
flow's placement parasitics and clock wires estimated on M5. The first pass's are from the same
report run on the trees of ``top-07``.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` group
     - ``top-07``, SS / FF
     - ``top-09``, SS / FF
   * - the top's port registers, 1,217 (limit 42.7 ps)
     - 90.6 / 97.0 ps
     - 50.3 / 35.2 ps
   * - sample stages, 1,056
     - 104.5 / 92.0 ps
     - 32.6 / 16.5 ps
   * - slice-facing flops, 4,782
     - 81.9 / 105.0 ps
     - 49.2 / 40.4 ps
   * - all 9,063 flops, earliest to latest
     - 693 to 897 / 426 to 615 ps
     - 567 to 673 / 334 to 415 ps
   * - the six slice pins, earliest to latest
     - 33.3 / 38.7 ps
     - 27.5 / 26.3 ps
   * - slices' port registers against the top's mean, at FF
     - 107 ps early
     - 7 ps early

The port registers stay within 42.7 ps at FF but not at SS, where the ``local_ul`` input stage,
behind its clock gates, runs 30 to 55 ps after the other three port stages (638 ps against 582 to
606 ps on average). The gated branches and the taps scale differently between the corners, and the
balance is made at FF alone. That miss is open.

The flow's repair after the tree (the shared ``flow/cts_repair.tcl``) found 37 setup endpoints and
met them all at SS. Hold repair found 11,565 endpoints at FF, against 13,404 in ``top-07``, and
stopped at its cap of 4% after 1,846 buffers with -112.9 ps left (-195.3 ps in ``top-07``). In a
first tree of this kind, built the same way before the constraints of 08964fe, what was left after
the cap was mostly scan data hops between flops of different branches (up to -89 ps) and the
``sample_in`` ports (-68 ps), whose minimum input delay counts from the mean arrival while their
column is clocked later.

::

    worst slack max 0.00
    [INFO RSZ-0046] Found 11565 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1846 hold buffers.
    cts: hold repair stopped: RSZ-0060
    worst slack min -112.85

The shift IR check (``make ir-shift``) on this database, with the routed slice of the first pass,
the 12.8 um mesh and the bumps of commit 097c7a7, reads 0.977% on VDD and 1.534% on VSS against
2.0%, both worst at the top's clock and bus cells in the strip. It fails only because the database
is placed, so that switching is estimated. On the first pass's placed top the check read 6.714% and
7.658% with the uncut slice pins and the 25 um mesh.

.. list-table::
   :header-rows: 1

   * - Shift IR, placed top
     - VDD
     - VSS
   * - first pass, 25 um mesh, slice current at the straps' middle row
     - 6.714%
     - 7.658%
   * - first pass, 12.8 um mesh, same model
     - 3.436%
     - 4.668%
   * - first pass, 12.8 um mesh, slice pins cut into 5.4 um pieces
     - 1.220%
     - 1.356%
   * - this run (30.24 um strip, clock trees)
     - 0.977%
     - 1.534%

Each mode's own constraints (those of commit 99b89ce, read on this database with placement
parasitics and propagated clocks, both corners in one session) give the figures below. The
first pass's figures are sign-off's on the routed top, so they are not like for like.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, ``signoff-top-02``
     - Setup, after the trees
     - Hold, after the trees
   * - func, capture, mbist
     - -606.1 ps (``scan_in[8]`` to an SI pin)
     - met
     - -112.6 ps (scan hops into ``u_top_regs``)
   * - shift
     - -1,513.5 ps (``scan_en`` to a falling-edge TAP register)
     - met
     - -334.6 ps (``tck`` to the first stage of a core synchroniser)

In shift all three clocks run in phase, and the ``tck`` tree (206 ps at SS) is 440 ps shorter than
the core tree, so the hops from the TAP's registers into the core domain's synchronisers miss hold.
Those D inputs are deselected while shifting, but no exception covers them, and that miss is open.
The constraints of 08964fe, which the tree stage read, bounded the scan hops that cross clocks at
the core period and left -425.6 ps on them in func. Commit 99b89ce bounds them by the shift period,
since no flop selects SI in that mode, and gives the scan inputs a quarter of the shift period, as
``scan_en`` already had: chain 1 starts on the TAP's falling-edge ``tdo_data`` register, which took
``scan_in[1]`` with -839.8 ps at half the period.

The scan enable check passed on this database and on the routed slice (``make scan-enable``):
``scan_en`` reaches all 9,633 scan flops of the top, its 44 clock gates and the six slices through
buffers alone, and all 16,827 scan flops of the slice; the scan inputs reach scan data pins alone.
Not run: timing with extracted parasitics, the detailed route, and the other corners' port skew
after routing.
