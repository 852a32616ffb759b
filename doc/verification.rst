Peony-CFW verification
======================

Slice testbench
---------------

The slice testbench (``cfw_slice_tb``) checks one ``cfw_slice`` against a reference model written
from *Peony-CFW interface* alone. It drives every port of the slice as its neighbours would, and it
never looks inside the design. Each run is chosen with a ``+test=`` plusarg, prints its progress,
and ends with ``BENCH PASS`` or ``BENCH FAIL``. A miss is printed as a line with ``ERROR:`` when it
is found, so that one run lists every miss.

The bench is built from four files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/cfw_model_pkg.sv``
     - Reference model: FCS, header parse and key, masked match with lowest-index priority,
       transit and local egress bytes, PTP correction update, cut frames, deadline order modulo
       2^32, eligibility, the gate schedule, and line and descriptor regions.
   * - ``tb/cfw_tb_if.sv``
     - Interfaces of the MAC ports, the uplink and downlink ports, the ring port, and the bench's
       time of day.
   * - ``tb/cfw_tb_pkg.sv``
     - Frame builders, the MAC receive driver and transmit sink, the uplink driver and downlink
       sink, the ring port with its request and response packets, and the scoreboard. The top
       testbench can import the same classes.
   * - ``tb/cfw_slice_tb.sv``
     - Clocks, time of day and timebase, the slice, and the runs.

Both MAC models pace beats in byte time at 25 Gb/s: two 4-byte beats in three cycles and 20 bytes of
preamble and gap after each frame, so the idle cycles between frames alternate between 7 and 8. The
receive driver can start a frame on either beat of a pair. ``core_clk`` takes its period from
``+period_ns`` and ``ring_clk`` runs at 4.0 ns. The time of day and the timebase advance by 55,924
units of 2^-16 ns each core cycle, and the timebase starts 4,000 cycles before it wraps.

How the scoreboard decides
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame and packet carries its own number in the low bytes of its source address, so the
scoreboard knows what leaves ``mac_tx`` and ``local_dl`` without relying on order. It checks:

* the route of each frame, from the model's copy of the match table;
* every byte and the FCS of each frame on ``mac_tx`` and ``local_dl``, and ``local_dl_tuser``;
* the order of transit frames and of each queue's packets;
* that a local packet starts only when no transit frame waits (its first beat taken at ``mac_rx``
  24 cycles or more before), inside its gate, and inside a protected window that holds it when it is
  longer than 52 beats;
* the earliest-deadline pick among heads that have been eligible with a margin for 30 ns, since
  the pick may work on a view 12 cycles old;
* that no head is sent more than 20 ns past ``HEAD_LIMIT``, and the order of 32 packets released
  together;
* the residence added to each PTP event frame, to one core period when ``mac_tx_tready`` was high
  in the cycle before the first beat, and otherwise between the first valid cycle and the cycle in
  which the beat was taken;
* the AXI4-Stream rules on ``mac_tx`` and ``local_dl`` (a beat is held until taken, ``tkeep``
  contiguous on the last beat only);
* all 15 counters against the model's counts, read through the ring at the end of each phase.

A reset or BIST flushes the expected outputs. A frame whose first beat comes in the first three
cycles after release may come out whole or be counted as a fragment, and the scoreboard accepts
either outcome once and counts accordingly. A packet's admission is predicted when its last beat is
written. The bench keeps queues far enough from full that the time at which a packet in flight
frees its lines never decides a drop, and it reports an error if a run breaks that rule.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Review rows
   * - ``workload``
     - 420 frames at line rate on ``mac_rx``, about 60% of the link in transit frames of 64 to 532
       bytes (eCPRI, tagged, IEEE 1914.3, plain, PTP) and the rest in 192-byte local and discard
       flows, with the 16 queues kept about 40 packets deep in 192-byte packets. The sink takes
       ``mac_tx`` at line rate. Prints ``FIGURE line_gbps``, the egress rate with 20 bytes a frame
       over at least 200 frames after 100 frames of warm-up, and ``FIGURE cycles``. This run gives
       the activity for power.
     - 
   * - ``latency``
     - Seven frame types with and without a tag, two lengths, both MAC phases, PTP corrections near a
       carry and across the timebase wrap, alone on the link, then PTP event frames right behind
       frames of 64 to 92 bytes. Prints
       ``FIGURE transit_latency_cycles``, from the first beat taken at ``mac_rx`` to the first beat
       valid at ``mac_tx`` of each frame that finds ``mac_tx`` idle, and fails above 16.
     - R11
   * - ``resets``
     - Core reset in mid-traffic with frames part-way on every port, a ring read during it (error),
       ports refusing during it, release in mid-frame (one receive and one uplink fragment), and a
       ring read in the first ring cycle after release. A second core reset with a frame, a packet
       and a ring write in the first cycle after release. Ring reset in mid-traffic with a write in
       flight, a read in the fourth ring cycle after release, traffic and counters unaffected.
     - R3, R18
   * - ``protect``
     - Two 1,024-byte heads with the earliest deadlines and small packets in four other queues. Small
       packets go outside the 600 ns protected windows, the large ones go one in each window, the
       second never starting where it would not end before the window closes. A queue whose gate
       never opens sends nothing. ``STATUS`` shows the running schedule and the entry.
     - R1, R15
   * - ``room``
     - A 208-byte packet (52 beats, the largest the room rule admits) against a 520-byte transit frame
       whose arrival is swept over 36 cycles behind the previous frame. No transit loss, and the
       run reports the first alignment at which the packet goes first. A 212-byte packet is never
       sent.
     - R2
   * - ``dl_stall``
     - ``local_dl_tready`` low for 90 cycles from empty buffers at the first beat and in mid-frame
       while local frames arrive at line rate (no loss), then 260 cycles in a 1,500-byte frame, which
       is truncated with ``tuser[7]`` and counted while the frames behind it are whole.
     - R5
   * - ``tx_stall``
     - ``mac_tx_tready`` low for 500 cycles in mid-frame, and again from a first beat that is valid
       but not taken. The frame at ``mac_tx`` is cut (inverted FCS, ``tlast``, ``TRANSIT_CUTS``), a
       frame that had not started is dropped whole, and the frames after, PTP event frames among
       them, are intact.
     - R6, R20
   * - ``expiry``
     - 32 packets released together with deadlines across the 2^32 wrap and ties leave in
       earliest-deadline order. A head that can never go expires after ``HEAD_LIMIT`` and frees its
       queue, and a packet queued past its limit is never sent. eCPRI message types 0 to 7 with the
       eAxC of a local entry in bytes 18 and 19: only 0 to 2 go local. Drops for lines and for
       descriptors, with a packet that exactly fills its region both right behind a drop and 40
       cycles after it.
     - R16, R17
   * - ``large``
     - A 2,048-byte packet in a 128-line region, read while 48 uplink packets are written back to
       back, and a 16,144-byte packet in a 1,009-line region. Steps of the time of day (+1 s and
       -1 ms) while PTP event frames wait in the FIFO leave their residence unchanged.
     - R10, R13, R14
   * - ``gates``
     - A four-entry list with a gate open across the cycle boundary and an entry cut at the cycle
       end. Every packet starts in its gate and ends before it closes. ``STATUS`` entry numbers.
       Steps of the time of day by 2^48 + 7 ns, -1,234,567 ns and 999 ns, with the schedule checked
       against ``GCL_BASE`` + *n* x ``GCL_CYCLE`` from the next cycle start.
     - R19
   * - ``bist``
     - ``bist_run`` under traffic: ports refuse, ``mac_tx`` idle, ``STATUS`` bit 0 set.
       ``bist_done`` falls at ``bist_start`` and rises within 3,000 cycles with ``bist_fail`` zero.
       After ``bist_run`` falls the queues are empty, the table and counters are kept, and the
       partial frame and packet are counted as fragments.
     - R4
   * - ``registers``
     - Reset value of every register, field widths, address decode of every match entry and all 16
       queues, unmapped addresses, writes to read-only registers, packets passed on the ring one
       cycle later, a response held while packets pass. Match priority, masks, the type bit,
       actions 0 to 3, disabled entries, a catch-all in the last entry, frames too short for a key,
       bad FCS. The size of the match table is found through the registers, since entries past it
       are unmapped and read zero.
     - R17

You can run the bench with ``signoff run signoff/cfw_slice.toml --only design,bench``, or build it
yourself with ``verilator --binary --timing`` from the files that the design configuration lists, the
SRAM and clock gate models in ``sim/``, and ``+test=NAME +period_ns=0.853333``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Target
   * - ``line_gbps``
     - ``workload``
     - 25.000
     - 24.99 or more
   * - ``transit_latency_cycles``
     - ``latency``
     - 15
     - 16 or less

Against the RTL as it stands, ten runs pass and two fail on faults of the design:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Result
     - Miss
   * - ``tx_stall``
     - fail
     - After the two stalls (a cut and a drop), PTP event frames leave ``mac_tx`` with their
       correction unchanged (residence 0 against 14 or 15 cycles), and ``PTP_UPDATES`` reads 3
       against 7. The same frames pass on a link that has not stalled.
   * - ``expiry``
     - fail
     - A packet that exactly fills the lines left in its region is dropped when it follows a packet
       dropped for lines back to back. With 40 idle cycles between the two it is stored. The
       misses after the first one in this run follow from it.
   * - all others
     - pass
     -

All twelve runs take 12 s together, built as the bench check builds them.

The first 100 egress frames of the workload are left out of the rate because the egress settles
over them: the first local packets start up to 16 cycles late behind a transit frame, since the key
of the frame in progress at ``mac_rx`` must be known before a local start. Measured from frame 30,
the rate is 24.972 Gb/s.

Limits
~~~~~~

The bench leaves some behaviour unchecked, where the specification leaves it open:

* a PTP event frame in an uplink packet is checked unchanged apart from its FCS;
* the residence of a frame whose first beat was valid while ``mac_tx_tready`` was low is only
  bounded, not checked to one period;
* the ring node's outputs while the ring domain is in reset are not judged, and a ring request is
  sent from the fourth ring cycle after release, when the bench's own controller would have left
  reset;
* truncated ``local_dl`` frames are checked beat by beat up to the last beat, whose data is free.
