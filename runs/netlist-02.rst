Netlist checks on the rebuilt levels
====================================

The three netlist checks ran on netlists written (``tests/netlist/write_netlist.tcl``) from the
clock tree databases of this build, the slice of ``cts-03`` and the top of ``top-07``, with the
flow of commit 40bc0bb and the checks of c7420dd:

::

    reset_x:   reset_x_tb: RESET PASS, 120 controls known in 277 samples
    reset_x: every control is known from the time the resets have acted, on the RTL and the netlist
    scan_shift: slice: all 16 chains shift, 1051 to 1052 flops
    scan_shift: chip: all 16 chains shift, 6908 to 6915 flops
    tap_bist: BIST found the stuck bit in tap_bist_tb.dut.u_slice2.g_bank[1].u_sram/u_macro and passed every other SRAM

The four-state reset check, which failed on 19 ``tlast`` outputs before commit 4f36288, passes on
the RTL and the netlist. The top's chain check (``make top-chains``) passed on the placed top
(segments of 602 to 603 flops). These are not yet the final netlists: routing and its repairs can
still change them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - four-state reset, ``tck`` stopped
     - pass (RTL and netlist)
     - 352 s
   * - scan shift through every chain
     - pass
     - 439 s
   * - TAP and March C- BIST, one stuck bit
     - pass, the stuck SRAM alone reported
     - 532 s
