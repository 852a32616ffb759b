Slice rebuilt with a halo between stacked SRAMs, routed clean
===========================================================

The slice of commit a6519d4 was built from an empty build folder with ``make slice-drt`` and
``make slice-abstract`` (runs cts-12, grt-08, drt-08 and final-04), on 8 threads and 12 for the
detailed route. Against drt-07 the commit changes three things:

* the macro script keeps the 1.08 um row halo between SRAMs stacked in one column, where it used to
  abut them;
* the flow constraints cap the fanout at 24, which repair in global placement met on 526 nets
  (``Found 526 fanout violations``);
* the clock tree stage repairs slew and load before its setup repair (18 slew misses, 36 buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-11 to drt-07
     - cts-12 to drt-08
   * - func setup / hold after the tree, placement parasitics, SS / FF
     - +9.82 / +10.0 ps (flow constraints)
     - +21.6 / +10.0 ps (functional constraints); -15.7 ps under the flow constraints, from
       ``test_mode`` into the ring node, which every mode holds constant
   * - hold buffers, functional / shift session
     - 946 / shift -48.08 to +10.00 ps
     - 2,038 / 105, shift -65.21 to +10.01 ps
   * - global route
     - no overflow, 1,044 mm
     - no overflow, 1,083 mm
   * - detailed route, violations after iterations 0 to 7
     - 34,778, 5,195, 3,844, 131, 1 (stopped at 1 left)
     - 33,801, 5,354, 3,998, 89, 24, 9, 9, 0
   * - route time, peak memory, wire
     - 82 min, 36.0 GB, 863 mm
     - 44 min, 36.3 GB, 893 mm

The M4 spacing violation that drt-06 and drt-07 left where ``u_desc_sram`` abutted ``g_bank[2]``
is gone with the halo. final-04 then renamed no net, filled, wrote the GDS and the views one corner
a session.

The views' clock latencies (rise, min and max over the registers, ps) are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``ring_clk``
   * - SS
     - 292.3 / 419.9
     - 391.9 / 462.2
   * - TT
     - 227.5 / 323.5
     - 293.9 / 357.3
   * - FF
     - 190.7 / 270.2
     - 237.6 / 297.1

The early views of the same slice, written from the clock tree stage with placement parasitics, give
70 to 80 ps more at every corner (SS ``core_clk`` 369.4 / 488.8 ps), while their LEF is the routed
one's to the byte. Run top-28 shows what that costs the top.

Clock slew
----------

The tree leaves outlying sinks on far leaves. On cts-12's tree (``4_1_tree.odb``) at TT with
placement parasitics, a ``ring_clk`` leaf buffer at (22, 179) um drives ``u_ring_node/request_data[12]``
125 um away and the lockup latch ``scan_lockup_0_117`` 118 um away, at 114.5 and 113.8 ps of clock
slew against the 60 ps limit; signoff-05 read 63.4 ps on ring node clock pins after routing. Of
1,765 leaf nets, 51 sinks lay over 30 um from their buffer.

``flow/clock_sinks.tcl`` moves each such sink to the nearest leaf of the same root at the same
buffer depth, within 40 um and half its present distance, and leaves SRAM clock pins on their delay
branches. Run in a session of its own on a copy of cts-12's tree, it moved 37 sinks and left 11:

.. list-table::
   :header-rows: 1

   * - Clock pin, TT, placement parasitics
     - before
     - after
   * - ``u_ring_node/request_data[12]``
     - 114.5 ps
     - under 31.7 ps
   * - ``scan_lockup_0_117``
     - 113.8 ps
     - under 31.7 ps
   * - worst register or latch
     - 114.5 ps
     - 48.4 ps (``u_regs/g_queue[2].desc_count_inverted[7]``, the one leaf of its gate, 76 um away)
   * - pins over 55 ps
     - 3
     - 1 (the SRAM clock pin of ``g_bank[3]``, 71.7 ps, unchanged)

A first version that also moved SRAM clock pins put ``g_bank[1]``'s 25 fF pin on a register leaf
and raised its slew to 100.1 ps, so SRAM pins are left out. The step is on for the slice from
commit a5bc5fc (``CLOCK_SINK_REHOME``), after this build, and has not yet run inside a build.

Not run
-------

The slice's sign-off on final-04 was started and stopped after 12 minutes to leave memory for the
repair stage (run eco-03); the design, lock, size and structure checks had passed.
