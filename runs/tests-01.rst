Directed tests of four weak points
==================================

Four directed tests were added as the last parts of existing runs (commit 1fbf91f): the room
check at the release of an expired head (slice ``expiry``), runt PTP event frames holding the PTP
records (slice ``stalls``), every counter at its highest rate under back-to-back ring reads (slice
``registers``), and PTP event frames held in the transit FIFO during a stall (top ``stall``). Each
was first run on the RTL as it stood, with the bench built as the bench check builds it. Three
failed, and each failure led to one RTL change with that test as its reason. The top's test
passed from the start.

.. list-table::
   :header-rows: 1
   :widths: 18 34 28 20

   * - Test
     - Before
     - Fix
     - After
   * - slice ``expiry``, release phase
     - probe first taken 2 cycles after the limit with lines short, 4 with descriptors short
     - 97daa6d, ``cfw_queue_mgr``, ``cfw_local_ul``, ``cfw_slice``
     - 2 and 2 cycles
   * - slice ``stalls``, runt phase
     - three 64-byte event frames behind runts leave with residence 0
     - e3a21aa, ``cfw_transit_fifo``: 13 records
     - 14 of 14 whole event frames to one period
   * - slice ``stalls``, runt phase
     - 32- and 33-byte frames have bytes 22 to 27 changed and are counted in ``PTP_UPDATES``
     - da08680, ``cfw_rx_parse``
     - forwarded unchanged apart from the FCS
   * - slice ``registers``, rate phase
     - ``PTP_UPDATES`` 68, model 67, after BIST abandons a 72-byte event frame at 56 bytes
     - a1ba6a6, ``cfw_egress``
     - every counter equal to the model
   * - top ``stall``, PTP phase
     - passes, 6 held event frames a port checked to one period
     - none
     - passes

The counter test found no fault in the shared carry incrementer. In 231 reads of the 15 counters,
no read was lower than the one before, and the low five bits wrapped 164 times between the
first and last reads (``UL_PACKETS`` 0 to 1,937 and ``HEAD_EXPIRED`` 0 to 1,881 while read). The
``PTP_UPDATES`` miss came from the same test. Its BIST entry first met an event frame's tail by
chance and was then made deterministic, so that miss was seen with the first three fixes in place.

On the RTL of a1ba6a6, ``signoff run`` with ``--only bench``, ``--only mutants`` and ``--only
coverage`` at both levels, each with ``-j 3`` and its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - bench
     - 16 of 16, 12 runs in 5.3 s
     - 16 of 16, 11 runs in 11.1 s
   * - mutants, all / control
     - 29 of 30 (96.7%) / 20 of 20 (100%)
     - 28 of 30 (93.3%) / 19 of 20 (95%)
   * - coverage, lines / branches
     - 96.4% / 95.3%
     - 97.4% / 94.5%

A mutant drawn in the new descriptor-release term (``desc_free_valid`` inverted) is caught by the
slice's ``expiry`` run. The slice's survivor is a clock gate's inverted clock. The top's
survivors are the same kind of clock gate and a BIST drain bit, plus the reset value of the parser's
``ptp_frame`` flag, which the first beat of every frame clears before it is read.

Nothing else was run. The equivalence, gate-level and RTL-against-netlist checks need a netlist,
and the layouts, netlists and sign-off runs of the other records come from the RTL before these
four changes. The 13 records add 1,041 registers to each slice (eight records of 129 bits and
their count), and the other changes add 14.
