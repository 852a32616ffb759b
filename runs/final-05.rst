Slice rebuilt on the RTL fix and clock sink re-homing, and signed off in part
============================================================================

The slice of commit a47d5ec was built from an empty build folder on a new machine with
``make slice-abstract`` (runs cts-13, grt-09, drt-09 and final-05), on 8 threads and 12 for the
detailed route, without the repair stage (``ECO=0``). Against final-04 (commit a6519d4) the build
carries the queue manager's constant descriptor byte (commit f9df3e4), the clock stage's move of
outlying sinks to nearer leaves (commit a5bc5fc) and nothing else that reaches the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-12 to final-04
     - cts-13 to final-05
   * - clock sinks over 30 um from their leaf buffer
     - not moved
     - 13 moved, 24 left without a leaf of the same root and depth within half the distance
   * - ring clock delay buffers at the port
     - not recorded here
     - 14, mean arrival 439.0 ps against the core clock's 445.5 ps
   * - setup after the tree, placement parasitics, SS
     - +21.6 ps (functional constraints)
     - +4.4 ps (functional constraints, at ``mac_tx_tready`` into the egress skid register);
       -22.6 ps under the flow constraints, from ``test_mode`` into the ring node, which every mode
       holds constant
   * - hold buffers, functional / shift session
     - 2,038 / 105
     - 1,964 (and 1,315 scan data buffers in four rounds) / 87, shift -40.28 to +10.01 ps
   * - global route
     - no overflow, 1,083 mm
     - no overflow, 1,063 mm
   * - detailed route, violations after iterations 0 to 7
     - 33,801, 5,354, 3,998, 89, 24, 9, 9, 0
     - 33,727, 5,096, 3,868, 118, 9, 1, 1, 0
   * - route time, peak memory, wire
     - 44 min, 36.3 GB, 893 mm
     - 31 min, 35.9 GB, 878 mm

The whole build, synthesis to the three timing views, took about an hour on this machine.

Sign-off in part (signoff-09)
-----------------------------

On copies of final-05's netlist, database and GDS, in a folder of their own::

    signoff run signoff/cfw_slice.toml --only slack,electrical,clocks,rtl -j 4 --out ...

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-07 (final-04)
     - signoff-09 (final-05)
   * - setup at SS
     - -52.6 ps, 34 endpoints
     - -34.0 ps, 31 endpoints, -0.51 ns in all, in func, capture and mbist
   * - hold at FF
     - -12.9 ps, 26 endpoints
     - -6.5 ps, 11 endpoints (12 in shift), all scan hops
   * - slew at SS
     - 4 pins, worst 0.396 ns
     - 1 pin, ``u_regs/_5200_/B3`` at 0.3219 ns against 0.32 ns
   * - clocks
     - clock slew 166.1 ps at TT
     - passes (32 of 33 items; the last one is the pending row, which nothing now fails)
   * - rtl
     - 9 random differences at the descriptor SRAM's top write byte (rtl-final04)
     - passes (7 of 8 items; the last one is the pending row, which nothing now fails)

The worst setup path runs inside the register unit, from the address register
``u_regs/select_address[8]`` through the address decode into ``u_regs/picked[7]``. The launching
register hangs on the free tree at 429 ps, the capturing one below the ``picked`` clock gate at
345 ps, so the path loses 84 ps of the period to the gated branch's early clock; its data path takes
754 ps. The hold misses are scan hops between neighbouring registers.

The clock slew misses of final-04 are gone: the re-homing step moved the outlying ring clock sinks
(``u_ring_node/request_address[1]`` from 123.7 um to 36.5 um, ``request_tag[0]`` from 123.6 um to
36.9 um). The rtl check's differences at the descriptor SRAM's write byte are gone with the RTL fix.

Design, bench, routing, drc, lvs, power, ir and the other checks did not run in signoff-09.
