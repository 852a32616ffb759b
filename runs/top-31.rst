Top on final-05's views with port flops moved nearer their clock's mean (top-30, top-31)
=======================================================================================

The top of commit a47d5ec was built on the routed views of final-05 (no repair stage) in a build
folder of its own, on 4 threads and 12 for the detailed route::

    make THREADS=4 SLICE_VIEWS=<final-05 results> top-cts     (top-30, a47d5ec)
    make THREADS=4 SLICE_VIEWS=<final-05 results> top-route   (top-31, b0049b2)
    make THREADS=4 SLICE_VIEWS=<final-05 results> -o <slice GDS> top-final

top-31 reran the clock tree stage with commit eccb394, which moves each port flop that stands more
than 30 ps from its clock's mean, at either corner, to a leaf of the same root within 40 um whose
registers stand nearest that mean. It moved seven:
``u_ul_bus/u_input/out_valid`` and ``in_ready`` (44.8 ps from the core clock's mean) and five ring
controller port flops (44.9 to 47.0 ps from the ring clock's).

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and its repair
     - top-30
     - top-31
   * - ``core_clk`` port flops, FF / SS, from their mean
     - 38.0 / 51.0 ps (525.4 to 585.3 ps at SS)
     - 28.1 / 40.6 ps (525.4 to 574.9 ps at SS)
   * - ``ring_clk`` port flops, FF / SS
     - 52.6 / 54.0 ps
     - 9.1 / 19.9 ps
   * - sample stages, FF / SS
     - 8.7 / 7.3 ps
     - the same
   * - slices' balance against the top's flops, ``core_clk``
     - 330.5 / 500.1 ps against 309.5 / 523.7 ps at FF / SS, with 8 delay buffers
     - the same
   * - hold, functional constraints (``make top-holds``)
     - +8.4 ps in func, capture and mbist
     - not rerun
   * - hold buffers, flow session / shift session
     - 1,064 (RSZ-0064 under the flow constraints, -33.44 ps from the free test pins) / shift
       -208.83 to +10.01 ps
     - 1,010 (RSZ-0064) / 518, shift -206.50 to +10.01 ps

The latest core clock port flops stood 48.6 ps after the mean of all core clock flops (540.4 ps at
SS) in top-30, and 34.5 ps after it in top-31, against the specification's 42.7 ps.

top-31's global route had no overflow (981 mm), and the detailed route fell to 0 violations after
iteration 6 (14,584, 2,279, 1,693, 83, 5, 5, 0) in 64 minutes at 16.8 GB, beside a sign-off run of
the slice. The final stage renamed 57 nets apart from cells, filled and wrote the GDS with the
slice's GDS of final-05. Its sign-off is run signoff-top-03.
