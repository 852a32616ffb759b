Top floorplan: south strip, grid and flow constraints
=====================================================

The top was placed again with the flow of commits 7809928 to 08964fe on the routed slice's views of
the first pass (``views-02``), at 4 threads, in three strip heights. ``flow/die.mk`` still holds the
first pass's 25.92 um, which the slice's outline shares, so the taller strips were given on make's
command line in build folders of their own::

    make top-place BUILD=build/flow_south30 TOP_SOUTH=30.24 SLICE_VIEWS=.../pass1/flow/cfw_slice/results THREADS=4

Each strip was measured with ``make top-strip`` and routed globally in a session of its own at the
platform's 25% derate on M2 to M7, with 15 extra iterations and ``-allow_congestion``, from the
placed database (no clock trees). The first pass's placement (``top-06``) was routed the same way.

::

    strip: 30.240 um high, 721.008 um long, 6 slices above it
    strip: M4     across        630    372        99.3%    0.25       469
    strip: M6     across        473    369        99.4%    0.25       353
    strip: worst cut 961 nets against 1330 tracks on M2, M4 and M6 (822 on M4 and M6)

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass, 25.9 um
     - 25.9 um
     - 30.2 um
     - 32.4 um
   * - nets across the busiest cut
     - 974
     - 945
     - 961
     - 973
   * - M4 and M6 tracks across the strip at 25%
     - 695
     - 704
     - 822
     - 880
   * - cell pins a square um in the strip
     - 4.56
     - 4.58
     - 4.07
     - 3.82
   * - global route overflow at 25% after the extra iterations
     - 3,444
     - 3,057
     - 0 (after 6)
     - 0 (after 10 at most)
   * - tiles over, of them in the strip
     - 376, 371
     - 153, 146
     - 0
     - 0

The denser mesh and the thinner straps in the strip (commit 7809928) took the tiles over at
25.9 um from 376 to 153, but not to zero, and the strip's M4 and M6 still carry about 700 tracks
against 945 nets. The strip was raised to 30.24 um, the lowest of the three heights that routed,
which keeps the die under 265,000 um2 when the slice's outline is derived again (at most 726.2 by
362.9 um); 32.4 um can go over it. ``flow/die.mk`` needs ``TOP_SOUTH = 30.24`` for that, which is
left to the next slice outline.

The flow's constraints now leave ``test_mode`` free as well as ``scan_en``, and repair buffered it.
The test-mode input of the core reset synchroniser, at 4.93 ns of slew in ``signoff-top-02``, reads
163 ps after the clock trees of ``top-09``, the worst of the 40 pins behind the port, the slices'
``test_mode`` pins included (their views give each 99.3 fF). The worst on ``scan_en`` is 194 ps.

The flow check of the 30.2 um placement finds every constraint name in all four modes and the same
12 unconstrained endpoints as before (the slices' reset pins, ``top-06``); ``scan_out[13]`` is
constrained now that the views come from ``views-02``. The sign-off's early run on that placement
(``signoff run signoff/cfw_top.toml --early``) passed constrained, exceptions and sdc in all four
modes. Its first run failed constrained, because setup false paths into every SI pin had removed
the bound on the scan hops that cross clocks. The exceptions now stay within each clock (commit
08964fe), and with the shift-period bound of commit 99b89ce the early run passes the same checks
on the clock tree database of ``top-09``.

Not run: detailed routing, and the strip heights' effect on the slice, whose outline was not derived
again.
