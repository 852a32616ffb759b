Netlist checks on the final netlists
====================================

``make netlist-checks`` ran on the final netlists of both levels (``6_final.v`` of ``final-01`` and
``final-top-01``), with the checks of commit c7420dd, one after another on one thread each:

::

    scan_shift:   scan_shift_tb: SCAN PASS, chains of 1051 to 1052 flops
    scan_shift:   scan_shift_tb: SCAN PASS, chains of 6908 to 6915 flops
    scan_shift: PASS in 411 s
    reset_x:   reset_x_tb: RESET PASS, 120 controls known in 277 samples
    reset_x: every control is known from the time the resets have acted, on the RTL and the netlist
    reset_x: PASS in 293 s
    tap_bist: stuck bit: u_slice2.g_bank[1] row 77 bit 41 at 0, BIST must report fail bit 11 alone
    tap_bist:   tap_bist_tb: BIST reports slice 2 queue bank 1 failing (bit 11)
    tap_bist: BIST found the stuck bit in tap_bist_tb.dut.u_slice2.g_bank[1].u_sram/u_macro and passed every other SRAM
    tap_bist: PASS in 444 s

Every chain shifts on the final netlists (slice segments of 1,051 to 1,052 flops, chip chains of
6,908 to 6,915), no control output is unknown after reset with ``tck`` stopped, and the BIST run
through the TAP passes on good SRAMs and reports the stuck bit's SRAM alone. The netlists carry no
delays: these simulations judge connectivity and logic, not timing. Before the top's GDS existed,
the same three checks passed on the slice's final netlist with the top's clock tree netlist of
``top-07``.
