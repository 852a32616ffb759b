Four survivors of the mutants check (tests-03)
==============================================

The mutants check of run tests-02 left four survivors: number 10 of the slice's draw, and numbers
16, 17 and 105 of the top's. Two tests were added to the top bench for them, and each survivor
was then traced to the ports. None of the four can change what a simulation without delays shows
at the ports, so none is caught. The same four survive the check again, the top's on the new
bench and the slice's on its bench of tests-02, which this run leaves unchanged. The RTL is
unchanged.

Tests added
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Test
     - Commit
   * - top ``ports``
     - On every port, a frame of a single beat with a wrong FCS is the first after a five-cycle
       core reset, and again after a BIST run left without a start, with a 90-byte Sync right
       behind it. The one-beat frame must leave with the inverted FCS of no bytes, the Sync with
       its residence to one period. The scoreboard takes a frame too short for the tag as the
       first such frame that its port owes.
     - 22d9190
   * - top ``stall``
     - On every port, 17 rounds of a 600-byte frame cut at a held ``mac_tx`` with a 100-byte frame
       right behind it, ``mac_tx`` released 160 to 176 cycles after the cut frame's first beat,
       one cycle later each round. The closing beat of the cut frame then leaves the FIFO around
       the cycle in which the first beat of the frame behind enters it. Every round cuts its first
       frame, and the frame behind must leave whole.
     - b6ec9ea

Both pass on the RTL as it stands.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mutant
     - Change
     - Why no run can see it
   * - slice 10, top 17
     - the clock pin of the clock gate of one transit FIFO word inverted: word 58 in the slice,
       word 41 of slice 0 in the top
     - The gate then passes the falling edge of ``core_clk``, so the word stores the same data
       half a cycle before the rising edge: its enable and data come from registers and hold
       through the cycle. Only the multiplexer toward the merge stage reads the words, and the
       merge stage takes a beat only when the FIFO offers one. With the MAC's gap between frames,
       the FIFO's fill count makes a read of the word being written impossible for a readable
       beat, since that word is then empty, or full and not written. The one exception is a cut frame's closing beat, which is offered
       at the place where the frame was cut, where the next frame's first beat is written. The
       egress replaces all four bytes of that beat with the inverted FCS of what was sent, so its
       stored data never reaches ``mac_tx``, whether valid or idle.
   * - top 16
     - the hold path of the BIST engine's flag for the second operation of a word inverted, in
       slice 4
     - The flag then toggles every cycle while ``bist_run`` is high and no March C- operation
       runs, before a start and after the last operation. A start clears it. It reaches only the
       registered write enable and write data toward the SRAMs, while their enable, taken from the
       running state, is low. The SRAMs act only when enabled, and the compare of read data is
       armed only by an enabled read. The top bench's BIST tests already hold run before the
       start and after ``done``, so no new test was needed to reach it. The sign-off rule that
       sets aside a change of a RAM's pins while idle covers it, but the analysis did not finish
       on the top.
   * - top 105
     - the value of the parser's PTP event flag after a path reset inverted, in slice 4
     - The flag is cleared by the next first beat, so it counts only in the cycle of the first
       frame's first beat, and only for a frame that ends on that beat. Such a frame then asks for
       a PTP record three cycles later. The transit FIFO takes a request only for the frame whose
       PTP beat it reserved a record for, and the one-beat frame's own first beat, which
       reached it a cycle earlier, has cleared that reservation, so the request is ignored. The
       frame's bytes, its FCS and every frame behind it are as without the change.

The reasoning was checked in a probe build of the top bench, made outside the repository from a
copy of the RTL with two probes in the transit FIFO and the changes of mutants 105 and 17 turned
on by plusargs, the latter at a chosen word in all six slices:

* With ``ptp_frame`` set by the reset, the ``ports`` run of 22d9190 makes twelve record requests
  that the FIFO ignores, one on each port after the core reset and after the BIST, and no other
  run makes any. All twelve runs pass.
* On the bench of 22d9190 no FIFO word is read in the cycle of its write in any of the twelve runs.
  The handover rounds of b6ec9ea bring that cycle about once on every port, each time on a cut
  frame's closing beat, at word 4 of each slice. With the inverted clock at word 4 of all six
  slices, the ``stall`` run passes.

No test brings the cycle about at word 41 of slice 0 or at word 58 of the slice, which would need a
bench that steers the FIFO's internal write position, and the result would be the same.

Results
-------

``signoff run --only bench,mutants`` on each level with ``-j 2`` and its own ``--out``. The slice's
run is on cbd1fa5, whose slice bench is that of tests-02; the top ran once on each new commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice (cbd1fa5)
     - Top (22d9190)
     - Top (b6ec9ea)
   * - bench
     - 16 of 16, 12 runs in 12.5 s
     - 17 of 17, 12 runs in 31.9 s
     - 17 of 17, 12 runs in 34.2 s
   * - mutants, all / control
     - 29 of 30 (96.7%) / 20 of 20 (100%)
     - 28 of 30 (93.3%) / 19 of 20 (95%)
     - 28 of 30 (93.3%) / 19 of 20 (95%)
   * - survivors
     - 10
     - 16, 17, 105
     - 16, 17, 105

The top's runs took 34.2 s together in the second run, against 31.9 s in the first, with the
machine's load between 9 and 15 on its 15 cores. The new parts add 4,764 core cycles to the
``stall`` run (6,177 to 10,941) and 1,383 to the ``ports`` run (42,770 to 44,153), about 1 s
together at the bench's speed, and the rest is the load.

``signoff run --only coverage`` on the top at b6ec9ea passes: lines 97.5% (1,958 of 2,008) and
branches 94.7% (950 of 1,003), from 97.4% and 94.5% in tests-02.

Not run
-------

* The slice bench has no test of its own for mutant 10; the top's handover rounds stand for it,
  since the slice's transit FIFO is the same module. The slice's coverage was not run again.
* No gate-level or netlist check was run.
