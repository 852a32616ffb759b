Clock buffers at most 50 um apart
=================================

The tree builder was given ``CTS_BUF_DISTANCE=50`` on the placement of ``top-12``, with a tap a
column, to see whether shorter wires between its buffers would bring the sample stage columns'
wire-heavy paths closer to the rest of the tree across the corners. The taps stood as before
(``u_sample_in`` at -11.6 ps at SS and +48.9 ps at FF against the core clock flops' mean), and
every group spread wider:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, from the group's mean, SS / FF
     - ``top-12``
     - buffers 50 um apart
   * - the top's port registers (limit 42.7 ps)
     - 35.0 / 46.3 ps
     - 53.9 / 59.4 ps
   * - sample stages
     - 18.7 / 28.8 ps
     - 32.1 / 42.2 ps
   * - slice-facing flops, skew
     - 109.5 / 59.8 ps
     - 129.1 / 80.0 ps
   * - all 9,063 flops, skew
     - 110.1 / 81.9 ps
     - 134.0 / 95.3 ps

The setting was not kept, and the run was stopped before repair.
