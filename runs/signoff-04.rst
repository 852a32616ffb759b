Slice sign-off on the routed slice of drt-06
============================================

The slice of drt-06 (commit 60fac2e) was finished without the repair stage (``make ECO=0
slice-final``, run final-02), and sign-off ran on it with six jobs::

    signoff run signoff/cfw_slice.toml -j 6 --out build/signoff/cfw_slice

The machine stopped after 17 of its checks had reported, and the build folder was lost with it, so
this record holds the figures read from the run's console while it ran. No report file survives.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-03 (first pass)
     - signoff-04
   * - design, size, structure, grid, placement, crossings, parasitics, corners, macros
     - pass
     - pass
   * - equiv
     - pass
     - pass (1,234 s)
   * - lvs
     - 276 shorts
     - 7 of 8 parts pass; it fails only on the stale pending row ``cfw_slice:lvs``
   * - electrical
     - 4,782 slew pins at SS, worst 4.155 ns
     - 281 pins at SS, 173 at TT, 196 at FF; worst 0.530 ns at an egress unit gate against 0.32 ns
   * - slack
     - setup -210.9 ps, hold -132.6 ps (func), -480.7 ps (shift)
     - func setup -184.9 ps at SS (378 endpoints, TNS -5.44 ns), -24.6 ps at TT; hold -5.1 ps at SS
       (12 endpoints) and -0.85 ps at FF in func, -18.0 ps at FF in shift
   * - clocks, routing, drc, gatesim, power, ir, bench, coverage, mutants
     - see signoff-03
     - not reached

The worst functional setup paths start at ``scan_in[0]`` and ``scan_in[1]`` and end at the SI pins
of the chains' first flops (``u_ring_node`` queue registers). ``scan_en`` is held at 0 in func,
capture and mbist, so these checks time a path that no register selects. The next paths, at -66 ps
into clock gate enables from the register block and at -51 ps in the egress unit, were met after
the clock tree with placement parasitics (+0.18 ps, cts-10), so routing took up to 66 ps from them.
The slew misses were also passed by placement's estimates.

Fixes that followed, in the next slice build (commit 2376797): a setup false path from ``scan_in``
in sign-off's func, capture and mbist constraints only (the flow's constraints, from which the
views are written, keep the check so that the views hold the arc for shift), repair of slew and
load to 20% inside their limits, and setup repair after the tree to a 40 ps margin.
