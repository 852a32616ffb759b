Top on the mended RTL and the routed slice's views (top-34)
==========================================================

The top of commit cbd1fa5 (the RTL of 3e5bf0b) was built from its floorplan on the views that
final-06 wrote, on 4 threads and 8 for the detailed route, beside the slice's sign-off
(signoff-15)::

    make THREADS=4 top-cts
    make THREADS=4 DRT_VARS=NUM_CORES=8 top-route

The repair stage then ran from commit a153b75 on 4 threads and 12 for its route::

    make THREADS=4 DRT_VARS=NUM_CORES=12 top-final

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-32 (eco-07's routed views)
     - top-34 (final-06's routed views)
   * - slice clock pins at SS
     - within 7.7 ps
     - within 7.7 ps (core clock 278.7 to 286.4 ps)
   * - core clock port flops from their mean, FF / SS
     - 20.0 / 27.9 ps
     - 22.4 / 32.6 ps (limit 42.7 ps)
   * - sample stage columns from the other flops' mean, FF / SS
     - within 9.0 / 15.2 ps
     - +0.3 to +12.4 / -11.2 to -4.1 ps
   * - func setup and hold after the tree, flow constraints
     - hold -36.0 ps with 1,827 buffers
     - setup +0.06 ps, hold -13.35 ps with 837 buffers (RSZ-0064)
   * - shift hold
     - +10.01 ps with 121 buffers
     - -231.22 to +10.00 ps with 1,303 buffers

On the routed views, the top's hold after the tree is 22.6 ps better than on eco-07's and 36.2 ps
better than top-33's on the early views, with under half the buffers of top-32.

Route
-----

The global route had no overflow (988,674 um of wire). The detailed route reached 0 violations
in its fifth iteration (14,869, 2,412, 1,671, 74, 0) after 2 hours 50 minutes at 15.1 GB. Its
first two iterations took 77 and 68 minutes, against 59 minutes for all of top-32's route, since
the machine ran the slice's sign-off beside it at a load of 15 to 16 on 15 cores.

Repair stage
------------

On the extracted wires under the flow's constraints, the routed top read setup -219.54 ps and
hold -154.80 ps (TNS -43,710.8 ps). The worst setup path ends at the clock-gated output entries
of ``u_dl_bus``, as on top-31.

The sizing session's clock step delayed the four sample stage columns, which stood 71.9 to 96.6 ps
before the other core clock flops' mean, by 6 to 8 buffers each to within 4.9 ps of it, and moved
port flops of ``u_ring_ctrl`` over 38 ps from their clock's mean to nearer leaves. Useful skew
delayed 10 clock gates (``u_dl_bus/u_output/u_entry0_gate`` from -219.5 to -156.5 ps). Resizing
545 cells and swapping 85 pin pairs took setup to -8.93 ps; hold repair placed 554 buffers, its cap
of 1% of the cells, and left -48.48 ps.

The first start of the stage, at commit 044dfab, stopped there: legalisation could not place one
hold buffer (DPL-0036 on ``hold32485``), which repair had put at a top port on the north edge,
over the slices, as the tree stage had before it moved such cells into the core (top-12). The
stage now moves them before legalising: at a153b75 three cells were moved and legalisation passed,
with 1,835 nets left for the route.

Not done
--------

When this was recorded, the stage's scan session and its full route of every signal net were
still running, so the top has no GDS, extracted timing after repair or sign-off on the mended RTL.
Hold after the sizing session (-48.48 ps at the buffer cap) would fail sign-off even if the route
keeps it.
