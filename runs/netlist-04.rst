Netlist checks of the chip with capture and two stuck cells
===========================================================

The three netlist checks ran on the chip's final netlist: the top's ``6_final.v`` of
``final-top-01`` with its six slice instances bound to the slice's ``6_final.v`` of ``final-01``.
These are the files that ``netlist-03`` checked. The checks were those of commit b8e8a6b, which
adds a capture between shifts to the scan check, a stuck cell in each kind of SRAM to the BIST
check, and a summary file to each check. ``make scan-shift``, ``make reset-x`` and ``make tap-bist``
were given the netlists and the chain logs of those builds as ``SLICE_NETLIST``, ``TOP_NETLIST``,
``SLICE_CHAINS`` and ``TOP_CHAINS``. The summary files name the inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - slice netlist, ``final-01``
     - fa46f4657c2c502b001e9ee8d744f4eef3b9b089ea2d7e940cef30d7ee6eee09
   * - top netlist, ``final-top-01``
     - ce25724a1a6d6862234c3da2a7913ab79baed1ca12b8a06704ab155a937e8c14
   * - slice chain log
     - d4c1959c10f79e269bd301356336a538c6297f80801a8331410e248b184f17af
   * - top chain log
     - 0acef7f837d4ead52b56a1f493a0f024bff48a1923fb787a80e39a0490f87991

All three pass:

::

    scan_shift: chip shift: 16 chains of 6908 to 6915 flops, core_clk, ring_clk and tck in phase at 10 ns
    scan_shift: capture: 49500 of 110595 flops (44.8%) seen to capture, at least 11 in every segment
    scan_shift: capture: the reset and the functional capture repeat bit for bit from the same load
    scan_shift: PASS in 1147 s
    reset_x: rtl: 120 controls known in 277 samples
    reset_x: netlist: 120 controls known in 277 samples
    reset_x: PASS in 216 s
    tap_bist: good SRAMs: BIST passes all 30 SRAMs through the TAP
    tap_bist: stuck1: stuck bit in slice 2 queue bank 1 (fakeram_256x128, row 77 bit 41 at 0), BIST reports slice 2 queue bank 1 alone
    tap_bist: stuck2: stuck bit in slice 4 descriptor SRAM (fakeram7_128x64, row 100 bit 57 at 1), BIST reports slice 4 descriptor SRAM alone
    tap_bist: PASS in 315 s

Every chain shifts at the chain checks' length, through its lockup latches, before and after the
captures. Of the 112 segments, the fewest flops seen to capture are in the six slice segments of
chain 0 (11 to 15 each). The top's segments hold 3,200 of the 49,500 and the slice segments 46,300.
BIST was done 2,611 ``core_clk`` cycles after the start in all three runs. The netlists carry no
delays, so these simulations judge connectivity and logic, not timing.

.. list-table::
   :header-rows: 1

   * - Check
     - ``netlist-03``
     - ``netlist-04``
   * - scan
     - shift only, slice and chip, 411 s
     - shift and six captures on the chip, 1,147 s (build 622 s, run 431 s)
   * - reset
     - pass, 293 s
     - pass, 216 s
   * - BIST
     - good SRAMs and one stuck cell in a queue bank, 444 s
     - good SRAMs and a stuck cell in a queue bank and in a descriptor SRAM, each named with its
       slice and index, 315 s

The scan check now takes three times as long. With ``scan_en`` and the resets tied in the bench,
Verilator had removed the chip's functional logic, and the shift alone ran in 4 s. With both driven
for the captures, that logic stays in: the build took 622 s instead of 310 s and the run 431 s.

Bad inputs
----------

``make netlist-faults`` of commit 381cda5 wrote a bad input for each check from the same netlists
and required each check to fail for that fault's reason. It passed in 14.6 minutes, alone on three
threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
     - Time
   * - ``scan_shift``
     - slice with ``capture-stuck`` (its ``scan_en`` tied high)
     - every chain shifts at its length, no flop is seen to capture in any of the 96 slice segments,
       ``FAIL chip: 96 problems``
     - 331 s
   * - ``reset_x``
     - top with ``reset-hold`` behind ``local_ul_tready``
     - ``local_ul_tready is x at 84.5 ns, in reset``, ``FAIL netlist has 1 unknown controls``
     - 216 s
   * - ``tap_bist``
     - top with ``bist-swap`` (bits 1 and 2 of slice 2)
     - ``stuck1: stuck bit in slice 2 queue bank 1, BIST reports slice 2 queue bank 2``, the other
       two runs pass, ``FAIL 1 of 3 runs missed``
     - 327 s

Not checked
-----------

The captured values are not compared with the RTL, because the bench has no independent model of the
next state. A flop whose ``D`` equals its loaded bit in all three loads is not seen to capture, which
leaves 55.2% of the flops unproven. Verilator has no unknown values, so the scan and BIST runs say
nothing about X. The ``scan-skip`` and ``scan-stuck`` faults were not run again, and the slice was not
checked alone. The good runs shared the three threads: the scan check built on two while the reset
check ran, and the BIST check built on two beside an earlier run of the fault cases on one.
