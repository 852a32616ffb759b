Peony-CFW design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the area, timing and power
budgets. A second reading of the plan and the requirements added rows R15 to R20, and the first pass
of the top's layout rows R21 to R25. Every row below
held for the plan as first written, and the fix is part of *Peony-CFW plan* and *Peony-CFW
interface*. The last column names the testbench run or flow run that shows the fix. Benches are
named by level and the run's plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1,024-byte head has the earliest deadline and an open gate outside any protected window. It
       needs 261 beats of room in a 64-beat FIFO, so it can never start, yet the pick chose it in
       every gap and all 16 queues stopped.
     - serious
     - The start condition is part of eligibility, so the pick only offers a head that can start.
       Packets over 52 beats go in protected windows.
     - slice ``test=protect``
   * - R2
     - With room of *L* + 5 beats, a transit frame that starts while the previous frame's tail is
       still in egress, followed by a 58-beat local packet, brings 67 beats to the 64-beat FIFO.
     - serious
     - The margin is derived from the pipeline (12 beats, see the plan) and a frame in progress at
       ingress blocks a local start.
     - slice ``test=room``
   * - R3
     - A read of a slice whose core domain is in reset times out, stays pending, and its late data is
       returned as the answer to a later access to another slice.
     - serious
     - The node sees a synchronized copy of its core reset and answers at once with an error. Core
       reset cancels a pending request. Requests and responses carry a sequence tag, and the
       controller discards a response with a stale tag.
     - top ``test=r3``, slice ``test=resets``
   * - R4
     - In the field ``tck`` is idle and ``trst_n`` low. With synchronous resets the TAP and BIST
       command keep their power-up values, and BIST can start under traffic and overwrite the
       queues.
     - serious
     - TAP state, instruction register and BIST command are reset asynchronously by ``trst_n`` and
       kept off the scan chains. While BIST runs, each slice holds its data path in reset.
     - top ``test=r4``, slice ``test=bist``; the four-state reset simulation is not built yet
   * - R5
     - The framer holds ``local_dl_tready`` low for 24 cycles while every slice drops at line rate.
       The downlink has almost no spare rate, so every slice buffer overflows with no defined outcome.
     - serious
     - The specification states the longest stall (90 cycles from empty buffers). An overflowing frame
       is ended with ``tlast`` and an error bit, the rest is dropped and counted. The merge is round
       robin and advances only on a handshake.
     - slice ``test=stalls``, top ``test=r5``
   * - R6
     - A long transit frame has started at ``mac_tx`` when the MAC holds ``tready`` low. The FIFO
       overflows, and rewinding to the first beat, which has left, corrupts the pointers.
     - serious
     - Rewind only a frame that has not started. A started frame is cut, ended with ``tlast`` and an
       inverted FCS, and counted.
     - slice ``test=stalls``
   * - R7
     - The slice area was taken as 3,000 um2 for 27,000 cells, while its registers alone need about
       2,050 um2. The outline started at 56 to 58% and the chains were undersized.
     - serious
     - The outline is sized from the first synthesis at 53% utilization, and the chains from the
       flop count.
     - first synthesis record, floorplan check
   * - R8
     - With the 128x64 SRAM in a column, the north band had to hold the transit FIFO, match table,
       pick, parse and egress in too little area.
     - serious
     - The transit FIFO moves to the north end of the central strip, and band heights follow the
       units' areas at about 53% local density.
     - placement density map and layout picture
   * - R9
     - With VDD and VSS bumps alternating on a 50 um pitch, the top alone drops about 1.8%, against a
       split of 0.8% in the slice and 1.6% in the top.
     - serious
     - The split is 0.4% in the slice and 2.0% in the top at peak power (3% at 1.25 times peak), and
       bumps are given to sign-off as points over their footprint.
     - sign-off IR at both levels and the shift-mode IR run, neither run yet
   * - R10
     - A region of 128 lines or more accepts a 2,048-byte packet, whose length wraps in an 11-bit
       field.
     - minor
     - The length field is 14 bits.
     - slice ``test=large``
   * - R11
     - The transit latency is 14 cycles only when a frame starts on the first beat of a MAC pair. The
       other phase gives 15.
     - minor
     - 15 cycles is the planned worst case, and no stage may be added to the transit path.
     - slice and top ``test=latency``
   * - R12
     - ``bist_run`` comes from a scanned register, so case analysis of it in capture mode leaves out
       the BIST mux paths that the tester runs at speed.
     - minor
     - The wrappers select the BIST inputs only while BIST runs and ``test_mode`` is low.
     - sign-off timing in capture and mbist modes, not run yet (early checks of those modes run in CI)
   * - R13
     - A step of the time of day while a PTP event frame is resident adds the step to its
       correction field.
     - minor
     - Residence is measured on a free-running timebase that set and adjust never touch.
     - slice ``test=large``
   * - R14
     - A read of bank 3 at a packet boundary waits two cycles behind uplink writes, not one.
     - minor
     - The plan states two cycles, which the two lines of prefetch cover.
     - slice ``test=large``
   * - R15
     - A queue's gate is open in entries 0 and 1, and only entry 0 is a protected window. With 20 ns of
       entry 0 left, a 1,024-byte head starts because its gate stays open and the protected bit is set.
       Transit arrives in entry 1 as scheduled and is dropped after 82 ns, while the packet still has
       over 200 ns to run.
     - serious
     - A packet that relies on the protected window must end, gap included, before the window
       closes. Otherwise the room rule applies.
     - slice ``test=protect``
   * - R16
     - A 400-byte packet in a queue whose gate is never open in a long enough protected window can
       never become eligible. It blocks its queue until reset, and after 2.1 s its deadline compares
       as being in the future.
     - serious
     - A head whose deadline has passed by more than ``HEAD_LIMIT`` (default 1 ms) is discarded,
       counted, and the next head is loaded.
     - slice ``test=expiry``
   * - R17
     - Bytes 18 and 19 of every eCPRI frame were taken as the key, but only message types 0 to 2 carry
       an eAxC ID there. A one-way delay message (type 5) with measurement ID 5 and action 0 hits an
       entry for eAxC 0x0500 and is dropped locally.
     - serious
     - The message type is decoded, and other types have no key and never hit.
     - slice ``test=expiry``
   * - R18
     - A core reset in mid-packet leaves the framer holding beat 20 of 60. After reset the slice takes
       it as a first beat, reads a deadline from it, and later sends a headerless fragment with a valid
       FCS. ``mac_rx`` has the same fault, with no ready at all.
     - serious
     - ``mac_rx_tuser`` and ``local_ul_tuser[32]`` flag the first beat. After a reset or BIST the slice
       discards beats until a flagged one arrives, and counts the fragment.
     - slice ``test=resets``, top ``test=resets``
   * - R19
     - The time of day had 48 bits of nanoseconds and wraps after 78 hours. 2^48 ns is not a multiple
       of a 500 us gate cycle, so after the wrap the schedule is off by 210.656 us and protected
       windows open while transit runs.
     - serious
     - The time of day is 64 bits of whole nanoseconds, at the top and on ``tod``, and the schedule is
       derived again after each step of the time of day.
     - slice ``test=gates``, top ``test=tod``
   * - R20
     - A late transit frame fills the FIFO as a local packet ends. The merge reads the frame's first
       beat, the MAC stalls, and one more beat overflows. The first beat has not reached ``mac_tx``,
       so the rewind rule applies, though the read pointer has passed it.
     - serious
     - A frame is started when its first beat is read from the FIFO. It is rewound only before that,
       and cut after.
     - slice ``test=stalls``
   * - R21
     - About 950 nets cross the 25.9 um south strip lengthwise at its busiest cut, against about 700
       tracks on M4 and M6 at the router's 25% derate. Global routing ended without overflow only at
       lower derates, and the bounded detailed route left 4,128 violations in the strip.
     - serious
     - The strip is 30.24 um high (about 820 tracks), and under the slices it keeps one M5 strap pair
       in four. The router finishes at 25% without overflow.
     - run top-08, ``make top-strip``
   * - R22
     - The top reached each slice only where its 25 um M8 mesh crossed the slice's straps, and the
       shift IR check read 6.7% (VDD) and 7.7% (VSS) against 2.0%, most of it the slices' straps from
       their middle row, where the check drew each slice's current, to the nearest M8 strap.
     - serious
     - The mesh pitch is 12.8 um (520 stacks a slice and rail), derived in the plan, and the check
       draws each slice's current along its straps.
     - ``make ir-shift``, run top-09
   * - R23
     - The stock trees clocked the top's flops 188 ps apart at FF, the sample stage columns 175 ps
       apart, and the slices' port registers about 100 ps before the mean of the top's flops. Hold
       repair stopped at its cap.
     - serious
     - The top's own clock script: a tap for each sample column, a branch of its own to the slices'
       clock pins, and a balance against the views' shortest clock tree path.
     - run top-09
   * - R24
     - In functional use, capture and BIST the top timed the scan data into the slices' ``scan_in``
       pins and its own SI pins at the core clock (-606 ps), although ``scan_en`` is held low.
     - minor
     - Setup false paths within each clock on those pins, with a check that ``scan_en`` reaches every
       SE pin of both levels through buffers alone. The hops that cross clocks are bounded by the
       shift period.
     - ``make scan-enable``, sign-off's early run on the placed top
   * - R25
     - The flow held ``test_mode`` by case analysis, so its net was never buffered (4 to 5 ns of
       slew), and in shift the TAP's falling-edge registers got none of the period for ``scan_en``
       (-1,513 ps).
     - minor
     - The flow's constraints leave both free with their setup out of repair, and shift gives
       ``scan_en`` and the scan inputs a quarter of the period.
     - run top-08
