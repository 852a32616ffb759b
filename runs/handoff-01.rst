Hand-off views and pin tables from the first pass
=================================================

The hand-off scripts of commits 8d557f3 and 11db6a4 ran on the final databases of ``final-01``
(slice) and ``final-top-01`` (top), without ``make views``, which on an empty build would have
rebuilt both layouts. Each step was run as its make recipe runs it, on those databases, with the
output in the build folder.

The top's views of ``final-top-01`` were written with the slice's early views. They were written
again here from the same top database with the routed slice's views of ``views-02``, one corner a
session, as the changed ``top-abstract`` recipe writes them (``do-generate_abstract``, two threads,
about 30 s a corner). ``scripts/handoff_views.py`` then copied and wrote the views of both levels,
extracting each level once with the platform's rules and writing that extraction under each of the
three corners:

::

    views: cfw_slice: extracting parasitics, log in build/views_logs/cfw_slice_spef.log
    views: cfw_slice: wrote cfw_slice_slow.spef
    ...
    views: cfw_top: wrote cfw_top_fast.spef
    views: wrote build/views/manifest.csv: 26 files, 1202.3 MB

The run took 76 s on one thread and 0.58 GB. Apart from the date line, each SPEF equals the
``6_final.spef`` that the flow's final report wrote from the same database. ``make pins`` wrote
``doc/pins_cfw_slice.rst`` (617 signal pins in 44 rows) and ``doc/pins_cfw_top.rst`` (1,469 signal
pins in 97 rows).

Clock tree arcs of the top's views at SS, rise, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - ``final-top-01`` (early slice views), min / max
     - This run (routed slice views), min / max
   * - ``core_clk``
     - 610.8 / 963.0
     - 290.5 / 385.9
   * - ``ring_clk``
     - 304.2 / 600.4
     - 293.6 / 600.4
   * - ``tck``
     - 222.0 / 250.0
     - 222.0 / 250.0

The views of ``final-top-01`` also gave a fast ``core_clk`` maximum (286.6 ps) below its minimum
(381.8 ps), which the new views do not. In a timing session of the top at SS with the routed slice's
views and the top's SPEF, ``report_clock_latency -include_internal_latency`` gave ``core_clk`` at the slices'
pins from 275.9 ps (``u_slice0``) to 405.2 ps (``u_slice5``), and 576.6 to 1,215.9 ps at the slices'
registers with their internal latency of 300.7 to 810.8 ps.

A session on the slice at SS with the constraints of its views (``test_mode`` free) and its SPEF put
the latest ``core_clk`` register at 851.3 ps, a bypass register of ``g_bank[2].u_sram`` that only test
mode clocks, and the earliest at 285.7 ps. With ``test_mode`` at 0 the latest was 521.0 ps, in the
transit FIFO. The 810.8 ps maximum of the slice's slow view thus belongs to registers that only the
test modes clock, since with ``test_mode`` at 0 none lies beyond 521.0 ps.

The stage stamp of the top's views (``top-views``) was tried in a scratch copy of the checkout with
stand-in slice views: it was written once, left alone by a second make, and rewritten when a
slice view changed. The stamps in the manifest are those of the first pass, and ``top-views``, which
the first pass did not have, was computed as the recipe computes it. No sign-off run has read the
hand-off folder, and ``make views`` itself has not run.
