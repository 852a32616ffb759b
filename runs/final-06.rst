Slice rebuilt on the mended RTL, with the repair stage (final-06)
=================================================================

The slice of commit 3e5bf0b (the six port mends of tests-02 and the repair stage's route check)
was built from an empty build folder with ``make slice-abstract`` on 8 threads and 12 for the
detailed route, with the default repair stage (``ECO=local``). It covers the stages cts-14,
grt-10, drt-10 and eco-09. A first start with the local start flag at the merge was stopped at
the clock tree (see tests-02), and the build was started again from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-13 to final-05 and eco-08
     - cts-14 to final-06
   * - setup after placement repair, placement parasitics
     - not recorded
     - +0.14 ps
   * - setup and hold after the tree, placement parasitics, SS and FF
     - +4.4 ps, +10.01 ps
     - +4.72 ps, +10.00 ps; shift hold -72.39 to +10.02 ps
   * - global route
     - no overflow, 1,063 mm
     - no overflow, 1,087 mm
   * - detailed route, violations after iterations 0 to 7
     - 33,727, 5,096, 3,868, 118, 9, 1, 1, 0
     - 34,170, 5,294, 3,864, 97, 9, 3, 3, 0
   * - route time, peak memory, wire
     - 31 min, 35.9 GB, 878 mm
     - 88.5 min, 36.6 GB, 900 mm (beside the top's placement and clock tree and two bench builds)
   * - extracted, before the repair stage (flow constraints)
     - setup -34.0 ps, hold -6.5 ps
     - setup -80.10 ps, hold -11.60 ps
   * - repair stage, sizing session
     - 17 gates' clocks delayed, 22 resized, 26 hold buffers (eco-08)
     - 40 gates' clocks delayed, 79 resized and 18 pin swaps, 98 hold buffers
   * - repair stage, scan session and route
     - 10 scan input buffers, 225 nets
     - 17 scan input buffers, 563 nets: 1,499, 159, 158, 4, 2, 0 violations, 37.5 GB
   * - extracted, after the repair stage
     - setup -8.1 ps, hold +1.5 ps (signoff-13)
     - setup +5.77 ps, hold -7.69 ps (flow constraints, the stage's own report)

The worst setup path before the repair stage ran into the register unit's gated registers, as in
eco-08: the useful skew step delayed the ``picked`` gate by 4 buffers (setup -80.1 to -20.2 ps at
that gate's registers) and 39 other queue region gates by 2 to 5 buffers. The stage's route check
read a last count of 0 from the router.

Sign-off of this layout is run signoff-14.
