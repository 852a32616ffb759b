Slice rebuilt with a setup margin after the tree, routed to one violation
=========================================================================

The slice of commit 2376797 was built from an empty build folder with ``make ECO=0 slice-abstract``
(runs cts-11, grt-07, drt-07 and final-03). The commit repairs setup after the clock tree to a 40 ps
margin, and slew and load to 20% inside their limits, against signoff-04's losses after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-10 to drt-06
     - cts-11 to drt-07
   * - setup after the tree, placement parasitics
     - +0.18 ps
     - +9.82 ps (-216.0 ps before repair, 37 endpoints under the margin)
   * - hold buffers, functional / shift session
     - 1,914 / 81
     - 946 / shift -48.08 to +10.00 ps
   * - global route
     - no overflow, 1,062 mm
     - no overflow, 1,044 mm
   * - detailed route, violations after iterations 0 to 4
     - 33,844, 4,488, 3,115, 103, 7
     - 34,778, 5,195, 3,844, 131, 1
   * - route time, peak memory, wire
     - 48 min, 35.0 GB, 880 mm
     - 82 min (beside a top placement on 3 threads), 36.0 GB, 863 mm

The violation left is the one that drt-06 left::

    violation type: Metal Spacing
        srcs: inst:u_desc_sram/u_macro net:g_bank\[2\].u_sram/macro_read_data\[0\]
        bbox = (92.5760, 30.2400) - (92.6000, 30.2880) on Layer M4

The macro script stacks the east column from the south band edge to edge: ``u_desc_sram`` at
y 8.64 um, 21.6 um high, and ``g_bank[2]`` at 30.24 um. The bank's ``rd_out[0]`` pin lies on M4
0.048 um above its south edge, and the descriptor SRAM's M4 obstruction reaches that edge, so no
route can clear it. The fix is a halo between stacked SRAMs in the macro script, for the next
rebuild. The slice was finished without it (final-03): 280 nets renamed apart from cells, fill,
GDS, and the views one corner a session.
