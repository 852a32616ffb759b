Slice sign-off on final-03
==========================

Sign-off ran on the slice of final-03 (flow of commit 2376797, configuration of commit 3822f56)::

    signoff run signoff/cfw_slice.toml -j 6 --out build/signoff/cfw_slice

It took 8,390 s and ended ``SIGNOFF FAIL cfw_slice (not signed off): 16 passed; failed: rtl, drc,
lvs, constrained, record; open: gatesim, routing, power, ir, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-04 (drt-06)
     - signoff-05 (drt-07)
   * - slack
     - func setup -184.9 ps at SS from ``scan_in``, hold -5.1 ps (SS), shift -18.0 ps (FF)
     - setup -102.7 ps at SS (89 endpoints) into ``u_regs/picked``; hold -5.7 ps at FF (7)
   * - electrical
     - 281 slew pins at SS
     - 302 slew pins at SS, worst 0.533 ns
   * - clocks
     - not reached
     - clock slew 63.4 ps at TT on 3 ring node clock pins (limit 60 ps)
   * - routing
     - not reached
     - 1 (the abutted SRAMs of drt-07)
   * - constrained
     - not reached
     - 3 fail: ``core_clk`` to ``ring_clk`` paths from ``scan_in`` into the ring node's first chain
       flops have no bound, since the new false path from ``scan_in`` overrides the crossing bound
   * - rtl
     - not reached
     - 3 outputs (``mac_tx_tkeep[1:3]``) and 1,595 register next states differ from the RTL with
       ``scan_en`` at 0, while equiv passes; not yet read
   * - lvs, drc
     - lvs 7 of 8
     - pass but for their stale pending rows, now removed

The worst setup path launches 423 ps into the clock tree, behind five delay buffers on the register
unit's branch, and captures 372 ps in behind the ``picked`` clock gate. Its data crosses the
``select_address`` decode through buffers of 42 and 20 loads (0.14 ns on a BUFx5)::

    u_regs/select_address[3]$_DFF_P_ -> u_regs/picked[7]$_DFF_P_   -0.1027 slack (VIOLATED)

Of the slew misses, 236 sit on eight buffered nets of 69 to 128 loads made after placement, and
twenty on single-load XNOR2x1 wires of about 39 fF in the egress unit's start terms. Neither kind
had a repair after the tree's setup repair.

The constrained failure came from this pass's own change. ``scan_in`` is now bounded by the shift
period with ``set_max_delay`` instead of a false path, which keeps the crossing bounded (run
signoff-06).
