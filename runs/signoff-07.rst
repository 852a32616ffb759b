Slice timing, electrical and routing checks on final-04 and on the repair stage
===============================================================================

Sign-off ran its slack, electrical, clocks, routing and antenna checks on the slice of final-04
(run drt-08, commit a6519d4, without the repair stage) and on the repair stage's result (run
eco-03)::

    signoff run signoff/cfw_slice.toml --only slack,electrical,clocks,routing,antenna -j 4 --out ...

The full run on final-04 was started first and stopped after 12 minutes for memory (the design,
lock, size and structure checks had passed), so these are partial runs, and their verdict is
SIGNOFF PARTIAL.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-05 (final-03)
     - signoff-07 (final-04)
     - signoff-08 (eco-03)
   * - setup at SS
     - -102.7 ps, 89 endpoints
     - func and mbist -52.6 ps (34 endpoints, -0.39 ns), capture -28.8 ps (14)
     - func -97.3 ps (217, -4.28 ns), capture -98.2 ps (218)
   * - hold at FF
     - -5.7 ps, 7 endpoints
     - -12.9 ps, 26 to 27 endpoints in every mode
     - met
   * - slew at SS
     - 302 pins, worst 0.533 ns
     - 4 pins, worst 0.396 ns
     - met
   * - routing
     - 1 violation
     - passes
     - passes
   * - clock slew at TT
     - 63.4 ps at 3 ring node pins
     - 166.1 ps at ``u_ring_node/request_data[12]``, 3 pins
     - 161.0 ps at the same pin, 3 pins

signoff-07's worst setup path runs from the core reset synchroniser's last stage into the enables
of the register unit's clock gates::

    u_core_reset_sync/stage2$_DFF_PN0_/QN to u_regs/g_queue[12].u_lines_gate/u_icg/ENA   -0.0526 ns

and its worst hold path is a scan hop into ``u_regs/g_queue[2].desc_count_inverted[7]/SI``, a
register 76 um from the one leaf buffer of its clock gate, which the tree left there.

The repair stage clears hold and slew, but it adds hold buffers on the input port paths and then
routes every net again, so setup gets worse. Its worst path, from ``timebase[18]``, carries five of
them (``hold28845`` to ``hold28848`` and ``hold29110``) between the port and ``timebase_q[18]``::

    timebase[18] to timebase_q[18]$_DFF_P_/D   -0.0973 ns

The clock slew misses are the outlying sinks that drt-08 found on cts-12's tree: the register at
166.1 ps hangs on a ``ring_clk`` leaf buffer 125 um away. The re-homing step of commit a5bc5fc is
aimed at them and has not yet run in a build.

drc, lvs, rtl (see rtl-01 and rtl-final04) and the rest did not run on either database.
