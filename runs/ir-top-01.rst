Static drop in the top's south strip (ir-top-01)
================================================

Sign-off read 5.57% on VSS and 2.56% on VDD in the top's south strip against 2.0%
(signoff-top-03), where the shift-mode check had read 1.53% and 0.98% (top-09). This run looked
for the cause on copies of top-34's databases (routed ``5_2_drt.odb``, ``4_cts.odb``,
``2_floorplan.odb``) and final-06's slice views, and sized a new grid for the strip. The slice
was not part of it.

Method
------

OpenROAD's static solver ran on the routed top with the kit's resistances as sign-off takes them
(M8 and M9 at 0.401 ohm a square), the 49 bumps of each rail in ``signoff/cfw_top.bumps.toml``
moved to their nearest mesh node, and 20.99 mW of top-cell power, sign-off's workload figure,
spread over the cells by a vectorless estimate, since no workload activity was at hand. The slices
draw nothing in it, because their views state no power. To split the drop, the solve was fed in
turn on the strip's M5 straps and on its M8 straps. Each grid variant was built by rebuilding the
grid on a copy of the floorplan and of ``4_cts.odb``, and globally routed with the flow's settings
(25% derates, 15 extra iterations, ``-allow_congestion``) on 2 threads, without pin access.
The solve's scripts are not part of the tree.

Cause
-----

The VSS rail on the strip's top edge (y 29.16 um) had no via stack anywhere under the slices. pdngen
ends each M5 strap at its last stack below the slices' halo (VSS at 28.643 um, VDD at 28.913 um), so
that rail was fed only from the channels' straps, about 117 um apart. The rest was spread over the
rails between kept straps 21.6 um apart, the straps up to M8 and the mesh. The strip draws 17.5 mW
of the 20.99 mW, up to 0.9 mW in 10.8 um near x 270 um.

.. list-table::
   :header-rows: 1

   * - Worst cell
     - Rails and stacks to M5
     - M5 to M8
     - Mesh to bumps
   * - VSS, top row, x 301 um
     - 36.1 mV
     - 5.6 mV
     - 3.7 mV
   * - VSS, y 25 um, x 252 um
     - 9.0 mV
     - 9.9 mV
     - 4.3 mV
   * - VDD, y 15 um, x 339 um
     - 8.4 mV
     - 5.8 mV
     - 4.7 mV

The shift-mode check disagrees because the top's cells draw about a quarter of the workload's power
in shift. Its resistances differ little (0.336 and 0.356 ohm a square on M8 and M9).

Variants
--------

.. list-table::
   :header-rows: 1

   * - Grid of the strip
     - VDD
     - VSS
     - Global route
   * - one strap pair in four (top-34)
     - 2.70%
     - 6.49%
     - no overflow after 10 extra iterations
   * - the same, with stacks up to the top VSS rail
     - 2.70%
     - 3.32%
     - not run
   * - one pair in two, full stacks to M8
     - 1.92%
     - 1.78%
     - overflow 2,892, 2,874 of it on M6
   * - one pair in two, half of them joined to M8
     - 2.26%
     - 2.51%
     - no overflow after 11
   * - one pair in two, stacks to M8 of 7 rows
     - 2.05%
     - 2.00%
     - no overflow after 12
   * - the same, straps 0.312 um wide (adopted)
     - 1.84%
     - 1.74%
     - no overflow after 15, the last allowed
   * - every pair, full stacks
     - 1.33%
     - 1.27%
     - not run

A full stack's M6 pad stands 1.6 um high under its M8 strap and cuts about 25 of the strip's M6
tracks, 12 with 7 rows. ``make top-strip`` counts free track length, so it barely sees that cost
(M6 free length 99.4% on the old grid, 98.9% on the variant that overflowed). On the adopted grid
the strip reads 466 M4 tracks (469 before) and 353 M6 tracks, with 421 M6 tracks uncut (369).

The adopted grid is ``STRIP_STRAP_STEP = 2``, ``-max_rows 7`` on the top grid's M5 to M8
connection, and in ``flow/cfw_top/pdn_strip.tcl`` each kept strap's top stack copied up to the
rails above it (61 stacks, all on the top VSS rail) and the strap widened to 0.312 um away from its
partner. ``check_power_grid`` passes on both nets of the routed copy.

Not checked
-----------

Sign-off's own ir check was not run, since it needs a final database and a workload on this grid.
The power is a vectorless estimate scaled to sign-off's figure. The global route converged only on
its last extra iteration, and no detailed route, DRC, LVS or timing ran on the new grid.
