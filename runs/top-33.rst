Top on the mended RTL, placed on the slice's early views (top-33)
================================================================

The top of commit 3e5bf0b was built from synthesis on the views that the slice of cts-14 wrote
after its clock tree (``SLICE_VIEWS=build/flow/cfw_slice/early``), on 4 threads, while the slice
routed, and then routed on 8 threads once the slice's repair stage was done::

    make THREADS=4 SLICE_VIEWS=build/flow/cfw_slice/early top-cts
    make THREADS=4 DRT_VARS=NUM_CORES=8 SLICE_VIEWS=build/flow/cfw_slice/early top-route

Early views were taken to overlap the two levels' runs in one working day. They carry the tree
stage's latency, which runs later than the routed slice's, so the top balanced to them is expected
to miss hold against the routed views.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-32 (eco-07's routed views)
     - top-33 (cts-14's early views)
   * - slice clock pins at SS
     - within 7.7 ps
     - within 7.6 ps (core clock 280.2 to 287.8 ps)
   * - core clock port flops from their mean, FF / SS
     - 20.0 / 27.9 ps
     - 18.9 / 17.0 ps (skew 33.1 / 30.5 ps)
   * - core clock flops' mean arrival, FF / SS
     - 352.9 / 600.3 ps
     - 409.6 / 697.8 ps
   * - func setup and hold after the tree, flow constraints
     - hold -36.0 ps with 1,827 buffers
     - setup -12.47 ps, hold -49.50 ps with 4,745 buffers, stopped at the buffer cap (RSZ-0060)
   * - shift hold
     - +10.01 ps
     - -196.10 to -32.73 ps, stopped at the buffer cap (RSZ-0060)

The top's core clock arrives about 95 ps later than in top-32, since it is balanced to the early
views' latency, and the input paths into the top's port flops that hold repair met there now need
more buffers than the cap allows.

Route
-----

The global route has no overflow (997 mm). The detailed route ran beside the slice's sign-off
(signoff-14) on 8 threads and was stopped after 48 minutes, still in its first iteration (4,932
violations at 40%), to give that sign-off the cores. The top's detailed route, repair stage, GDS and
sign-off on the mended RTL have not run.
