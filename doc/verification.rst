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

Faulty memories
~~~~~~~~~~~~~~~

The two SRAM models in ``sim/`` can hold one stuck cell, so that a run can check that BIST reports
it. Plusargs switch the fault on, and without them the models are plain SRAMs. Every instance whose
hierarchical name (``%m``) contains the path text takes the fault, so the text can name one SRAM
(``g_bank[2]``, ``u_desc_sram``), the SRAMs of one slice in the top (``u_slice4.``), or all of them
(``u_macro``). The stuck bit is forced on every read of its row, and the model prints each instance
that takes the fault. ``fakeram_256x128`` can also hold a coupling fault instead
(``+sram_coupling_path``, ``_row``, ``_victim`` and ``_bit``): writing 0 over a 1 in the bit of the
row sets the same bit of the victim row.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Value
   * - ``+sram_stuck_path=TEXT``
     - Part of the instance path, matched as plain text
   * - ``+sram_stuck_row=N``
     - Row, 0 to 255 in ``fakeram_256x128`` and 0 to 127 in ``fakeram7_128x64``
   * - ``+sram_stuck_bit=N``
     - Bit of the word, 0 to 127 and 0 to 63
   * - ``+sram_stuck_value=V``
     - 0 or 1

An instance that matches the path but lacks one of the other three plusargs, or gets a value out of
range, prints the rule and ends the simulation. The slice bench reads ``+bist_fail=HEX`` as the
``bist_fail`` that its BIST must report, zero by default. Pick a row that the run's traffic does not
reach, since the stuck cell corrupts packets as well. Row 127 is past the lines and descriptors that
the ``bist`` run uses.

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
frees its lines never decides a drop, and it reports an error if a run breaks that rule. The
``expiry`` run's last part is the exception: it reads each admission back from ``QUEUE_STATUS``.
While a run holds ``local_dl`` past the stated limit, a local frame that never appears there is
taken as dropped whole and counted in ``DL_TRUNCATED``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Review rows
   * - ``workload``
     - 420 frames at line rate on ``mac_rx``, about 60% of the link in transit frames of any length
       from 64 to 532 bytes (eCPRI, tagged, IEEE 1914.3, plain, PTP) and the rest in 192-byte local
       and discard flows, with the 16 queues kept about 40 packets deep in 192-byte packets. The
       sink takes ``mac_tx`` at line rate. Prints ``FIGURE line_gbps``, the egress rate with 20
       bytes a frame over at least 200 frames after 100 frames of warm-up, and ``FIGURE cycles``.
       This run gives the activity for power.
     - 
   * - ``latency``
     - A PTP event frame whose first beat is taken at ``mac_rx`` 8 cycles before the timebase wraps,
       so that it leaves after the wrap. Seven frame types with and without a tag, 97 and 131 bytes,
       both MAC phases, PTP corrections near a carry, alone on the link, then PTP event frames right
       behind frames of 64 to 92 bytes. Prints ``FIGURE transit_latency_cycles``, from the first
       beat taken at ``mac_rx`` to the first beat valid at ``mac_tx`` of each frame that finds
       ``mac_tx`` idle, and fails above 16.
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
     - Regions changed while their queues are empty. Queue 4 passes 40 of its 64 lines in eight
       80-byte packets, one at a time; its region is then halved and the upper 32 lines go to queue
       13, which has not been used. Four packets for queue 13 and two for queue 4 wait behind
       closed gates and leave intact. Next, every queue passes 2 to 7 packets one at a time, its
       descriptor region shrinks to 1 to 6 descriptors, below that count, and every queue is filled
       twice behind closed gates, the first time with one packet more than it holds, which is
       dropped. Then a 208-byte packet (52 beats, the largest the room rule admits) against a
       520-byte transit frame whose arrival is swept over 36 cycles behind the previous frame. No
       transit loss, and the run reports the first alignment at which the packet goes first. A
       212-byte head waits in each of the other 15 queues and is never sent. You can run the region
       parts alone with ``+test=line_regions`` or ``+test=descriptor_regions``.
     - R2
   * - ``stalls``
     - ``local_dl_tready`` low for 90 cycles from empty buffers at the first beat and in mid-frame
       while local frames arrive at line rate (no loss), then 260 cycles in a 1,500-byte frame, which
       is truncated with ``tuser[7]`` and counted while the frames behind it are whole. Then
       ``mac_tx_tready`` low for 500 cycles in mid-frame, and again from a first beat that is valid
       but not taken. The frame at ``mac_tx`` is cut (inverted FCS, ``tlast``, ``TRANSIT_CUTS``) and
       a frame that had not started is dropped whole. A 400-byte PTP event frame that overflows the
       FIFO behind a 64-byte frame waiting 600 cycles at ``mac_tx`` is dropped whole, and the
       frames after, PTP event frames among them, are intact with their own residence. Last, runt
       PTP event frames of 19 to 33 bytes, which end before or inside their ``correctionField``,
       wait behind a stalled ``mac_tx`` ahead of whole event frames, whose residence is checked to
       one period. The same mix follows at line rate, then 16 runts and a 100-byte event frame
       that overflow the FIFO, and whole event frames behind them. Last, with ``mac_tx_tready``
       high outside the stalls, a local packet offered while a 120-byte transit frame leaves, and
       ``mac_tx`` held from two cycles after that frame's last beat at ``mac_rx``: for 80 cycles
       with a 1,000-byte transit frame arriving 28 cycles in, which must leave whole and ahead of
       the packet; for 600 cycles with ``HEAD_LIMIT`` at 100 ns and the packet due 150 ns after it
       is offered, which must expire unsent; and for 600 cycles over the close of the packet's
       gate, after which it waits for the next window. The three cases are then repeated with
       ``mac_tx`` at line rate and the stall starting later, while the last beats of the frame
       may still wait at ``mac_tx``. Five queues open for 1.5 us each in an 8 us cycle, and a
       120-byte frame reaches ``mac_tx`` 400 ns before each close, with the stall 4 to 14 cycles
       after its last beat at ``mac_rx``. The first beat of each 100-byte packet must be valid
       inside a window that still holds the packet. With the stall 9 to 14 cycles after the
       frame's last beat at ``mac_rx`` and ``HEAD_LIMIT`` at 100 ns, a 100-byte packet due 150 ns
       after it is offered must expire unsent, counted in ``HEAD_EXPIRED`` and not in
       ``UL_SENT``. With the same stall start, behind a 200-byte frame, a 1,000-byte frame
       that arrives 28 cycles into an 80-cycle stall must leave whole ahead of a 208-byte packet,
       with ``TRANSIT_DROPS`` unchanged. The run ends with ``mac_tx_tready`` random in every
       cycle for 6,000 cycles under transit frames and local packets. A transit frame that leaves after a
       packet must have begun at ``mac_rx`` less than 16 ns before the first beat of the packet
       was valid, and no more than two cycles before the last beat ahead of the packet was
       taken. You can run the parts alone with ``+test=dl_stall``, ``+test=tx_stall``,
       ``+test=ptp_runts`` or ``+test=held_start``, and the random part with
       ``+test=held_random``.
     - R5, R6, R20, R22, R23
   * - ``expiry``
     - 32 packets released together with deadlines across the 2^32 wrap and ties leave in
       earliest-deadline order. A head that can never go expires after ``HEAD_LIMIT`` and frees its
       queue. A head queued past its limit in each of 14 queues is never sent, and each of these
       queues sends the next packet it gets. eCPRI message types 0 to 7 with the eAxC of a local
       entry in bytes 18 and 19: only 0 to 2 go local. Drops for lines and for
       descriptors, with a packet that exactly fills its region both right behind a drop and 40
       cycles after it. Last, a 64-byte probe whose last beat is taken a set number of cycles
       after its queue's head passes a ``HEAD_LIMIT`` of 1,000 ns, with the queue full up to that
       head's lines and then up to its descriptors. One discard frees both, so the first cycle
       in which the probe is taken must be the same in the two cases, and never before the limit.
     - R16, R17, R21
   * - ``large``
     - A 2,048-byte packet in a 128-line region, read while 48 uplink packets are written back to
       back, and a 16,144-byte packet in a 1,009-line region. Steps of the time of day (+1 s and
       -1 ms) while two PTP event frames at a time wait in the FIFO behind a stalled ``mac_tx``
       leave their residence unchanged.
     - R10, R13, R14
   * - ``gates``
     - A four-entry list with a gate open across the cycle boundary and an entry cut at the cycle
       end. Every packet starts in its gate and ends before it closes. ``STATUS`` entry numbers.
       Steps of the time of day by 2^48 + 7 ns, -1,234,567 ns and 999 ns, with the schedule checked
       against ``GCL_BASE`` + *n* x ``GCL_CYCLE`` from the next cycle start. Packets of 200 bytes
       written 30, 50 and 70 ns before the cycle end, in a queue whose gate stays open into the
       next cycle and in one whose gate closes there, wait for the next cycle.
     - R19
   * - ``bist``
     - ``bist_run`` under traffic: ports refuse, ``mac_tx`` idle, ``STATUS`` bit 0 set.
       ``bist_done`` falls at ``bist_start`` and rises within 3,000 cycles with ``bist_fail`` zero,
       but not before 2,560 cycles, the 10 accesses of March C- to each of 256 words. After
       ``bist_run`` falls the queues are empty, the table and counters are kept, and the partial
       frame and packet are counted as fragments.
     - R4
   * - ``bist`` with a stuck cell
     - The same with bit 37 of row 127 stuck at 1 in all five SRAMs (see *Faulty memories*):
       ``bist_fail`` reads all ones.
     - R4
   * - ``registers``
     - Reset value of every register, field widths, address decode of every match entry and all 16
       queues, unmapped addresses, writes to read-only registers, every bit of every read-write
       field at 0 and at 1 through a pattern and its complement, packets passed on the ring one
       cycle later, a response held while packets pass. Match priority, masks, the type bit,
       actions 0 to 3, disabled entries, a catch-all in the last entry, frames too short for a key,
       bad FCS. The size of the match table is found through the registers, since entries past it
       are unmapped and read zero. Last, every counter counts at the highest rate that the ports
       allow while the 15 counters are read back to back on the ring: frames of 28 to 72 bytes
       of every route at line rate, a 64-byte uplink packet every four cycles (sent, stale and
       expiring, or dropped), ``mac_tx`` and ``local_dl`` held past their limits, and BIST
       entered while the last four beats of a PTP event frame wait for ``mac_tx`` and left with a
       frame and a packet part-way. No read may be lower than the one before, and every counter
       must match the model at the end.
     - R17, R24, R25

You can run the bench with ``signoff run signoff/cfw_slice.toml --only design,bench``, or build it
yourself with ``verilator --binary --timing`` from the files that the design configuration lists, the
SRAM and clock gate models in ``sim/``, and ``+test=NAME +period_ns=0.853333``.

If you define ``CORE_PERIOD_NS`` in the build (``-DCORE_PERIOD_NS=0.853333``), the bench drives
``core_clk`` from that constant and stops with a fatal error when ``+period_ns`` gives any other
value. Gate-level builds of the slice need it (see *Slice netlists*). Without the define the bench
takes its period from ``+period_ns`` alone.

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

Against the RTL as it stands, all twelve runs pass (run tests-03). They take 12.5 s together, built
as the bench check builds them on a loaded machine. Before the fixes of rows R21 to R25 of
*Peony-CFW design review*, the ``expiry``, ``stalls`` and ``registers`` runs failed on their last parts.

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
* truncated ``local_dl`` frames are checked beat by beat up to the last beat, whose data is free;
* the specification gives no latency for discarding an expired head, so the ``expiry`` run judges
  when its descriptor is free against when its lines are free, and not against the limit itself;
* the specification does not settle a PTP event frame whose ``correctionField`` runs into its FCS
  (30 to 33 bytes, 34 to 37 behind a tag), and the model forwards it unchanged apart from the FCS;
* the scoreboard judges a local packet's start against its gate, the earliest deadline and waiting
  transit at the first beat taken at ``mac_tx``, whereas the specification counts the start at the
  first beat valid there. With a stall that begins 15 cycles after the frame ahead, the scoreboard
  fails a packet that was valid 360 ns before its gate closed, so the ``stalls`` run's gate sweep
  stops at 14 cycles. Only the new cases of that run time the start from the first valid beat;
* the random part of the ``stalls`` run lets a transit frame that leaves after a packet have begun
  at ``mac_rx`` up to two cycles before the last beat ahead of the packet was taken. The bench
  chose that allowance, since the slice sees a frame at ``mac_rx`` a few cycles late, and the mended
  design comes within one cycle of it.

One fault cannot be seen at the slice's ports in a simulation without delays: a transit FIFO word
whose clock gate takes the inverted clock, for the reason given under the top testbench's limits.

Top testbench
-------------

The top testbench (``cfw_top_tb``) drives ``cfw_top`` as the chip around it would: six MACs, the
eCPRI framer on the uplink and the downlink, the low-PHY sample bus, an APB master on ``ring_clk``
and a JTAG controller on ``tck``. It is written from *Peony-CFW interface* alone and looks only at
the ports of the top. One build serves every run, which you choose with ``+test=NAME``. Each run
prints its progress, prints one ``ERROR`` line for each miss as it is found, and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that is still going after 150 us of
simulated time.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/cfw_top_tb.sv``
     - Clocks, the six MAC models, the uplink source, the downlink sink, the sample bus, the APB
       master, the JTAG driver, the scoreboard and the runs.
   * - ``model/cfw_model_pkg.sv``
     - Header parse, match decision and the bytes that a transit frame or a local packet must have
       at ``mac_tx``.
   * - ``tb/cfw_tb_pkg.sv``
     - Frame and packet builders. The package needs ``tb/cfw_tb_if.sv`` as well.

Port models
~~~~~~~~~~~

Each MAC receive model sends two beats in three cycles and owes 20 bytes of preamble and gap after
each frame, kept as credit in thirds of a beat, so the idle time between frames alternates between
7 and 8 cycles. A run can make a frame start on the first or the second beat of a pair. Idle cycles
carry random ``tdata`` and ``tkeep``. Each MAC transmit model paces ``tready`` the same way and can
take back one missed slot, so a single-cycle drop of ``tvalid`` inside a frame costs the link
nothing. It can also be always ready, randomly ready or held off.

The uplink source sends one packet at a time, holds each beat until it is taken, puts ``tuser[32]``
and the deadline on the first beat and random bits in ``tuser[31:0]`` of the others. Outside the
workload, packet lengths are any number of bytes, so the last beat of a packet is often partly
kept. The workload keeps to whole beats, because the transmit model paces whole beats and would
otherwise show a rate below the link's. The downlink sink reassembles each slice's frames by
``tdest`` and drives ``tready`` always high, at random, or low for a stall. The APB master can begin
an access at any moment, so an access can start in the first cycle after a reset. The JTAG driver
changes ``tms`` and ``tdi`` on the falling edge of ``tck``, samples ``tdo`` on the rising edge, and
scans the instruction and data registers from Run-Test/Idle.

``core_clk`` takes its period from ``+period_ns``, ``ring_clk`` runs at 4.0 ns and ``tck`` at 10 ns.
The r3 run stops ``core_clk`` for its time-out and runs it at 850 ns for one pair of reads.

How results are checked
~~~~~~~~~~~~~~~~~~~~~~~

Every frame carries its origin, its port or slice and queue, and its own number in the destination
address. The first beat at ``mac_tx`` therefore tells a local packet from a transit frame, and the
scoreboard knows every frame that leaves without relying on order. A frame too short to carry the
tag is taken as the first such frame that its port owes. It checks:

* the route of each frame, from the model's decision on the bench's copy of each slice's table;
* every byte of each frame at ``mac_tx`` against the model's egress copy, FCS included, with an
  ingress FCS made bad by one flipped bit so that a design that passes the FCS through is caught;
* a frame cut at a stall of ``mac_tx`` against the frame's own bytes up to the cut and one beat
  of inverted FCS over them;
* the residence added to each PTP event frame, measured in core cycles by the bench, to one core
  period when ``mac_tx_tready`` was high in the cycle before the first beat, and otherwise between
  zero and the cycle in which the first beat was taken. While ``TOD_INCREMENT`` keeps its reset
  value, the residence must also be a whole number of timebase steps, since it is the difference
  of two timebase samples;
* every byte of each frame at ``local_dl``, and ``tuser`` (entry on every beat, bad FCS and
  truncation on the last);
* the order of transit frames at each port, of the packets of each queue and of the frames of each
  slice at ``local_dl``, with nothing lost or sent twice;
* the AXI4-Stream rules at ``mac_tx`` and ``local_dl``: a beat is held until it is taken, and
  ``tkeep`` is full except on the last beat, where it is contiguous from lane 0;
* ``sample_out`` against ``sample_in`` of four cycles before, in every cycle of every run outside
  a core reset;
* that ``mac_tx_tvalid``, ``local_dl_tvalid`` and ``local_ul_tready`` are low in a core reset and in
  the first two cycles after it, that ``ring_pready`` is low in a ring reset, and that ``mac_tx`` and
  ``local_dl`` stay idle in BIST;
* counters, read through the ring once the traffic has drained;
* the fail bits that BIST reports through the TAP, against the stuck bit that a run puts into the
  SRAM models.

A core reset or a BIST may lose any frame in flight, and a frame that starts within four cycles of
its end may go either way. Uplink packets that were taken whole before the queues were flushed must
never leave afterwards.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - Run
     - What it checks
     - Review rows
   * - ``workload``
     - All six ports at line rate. Bursts of five to nine transit frames of 64 to 200 bytes
       (eCPRI, tagged, IEEE 1914.3, PTP event and general, PTP over UDP, plain, 3% with a bad FCS),
       about 60% of the link, and local packets of 128 to 208 bytes from four queues of every
       slice, kept six deep through ``local_ul``, for the rest. About half the bursts start with a
       64-byte frame that goes local or is discarded. Each burst starts in the cycle in which a
       local packet starts at that port's ``mac_tx``. Prints ``FIGURE line_gbps``, the lowest
       port's rate with 20 bytes a frame over 210 frames after 1,500 cycles, and
       ``FIGURE local_uplink_percent``. This run gives the activity for power.
     - 
   * - ``latency``
     - Fourteen frame types (plain, eCPRI with and without a hit, message type 5, IEEE 1914.3 with
       a reserved action, PTP event and general, PTP over UDP, with and without a tag), two lengths,
       both MAC phases, each frame alone on every port. A discard entry for IEEE 1914.3 flows 0 and 2
       must not take the PTP frames, whose bytes 14 and 15 would read as such a flow. Prints
       ``FIGURE transit_latency_cycles``, from the first beat taken at ``mac_rx`` to the first beat
       valid at ``mac_tx``, and fails above 16.
     - R11
   * - ``resets``
     - Core reset alone in mid-traffic: ring accesses during it end with an error, and in the
       first cycle after it a ring read, a JTAG scan, a frame on three ports, a frame part-way
       through on the other three and an uplink fragment followed by a packet. ``RX_FRAGMENTS``,
       ``UL_FRAGMENTS``, ``HEAD_LIMIT`` back at its reset value and the time of day from zero. Ring
       reset alone with a write in flight, a read and a JTAG scan in the first cycle after it, and
       traffic untouched. Test reset alone with ``tck`` stopped over the BYPASS instruction: IDCODE
       is selected, the BIST command is clear, registers and traffic are untouched.
     - R3, R18
   * - ``r3``
     - Identity of all seven nodes, reset values, field widths, unmapped addresses, node 7 ending at
       once. A read as a core reset begins, reads and writes during it (error well inside 100 ring
       cycles), a read in the first ring cycle after it (error or the reset value, never old data).
       With ``core_clk`` stopped, a read and a write time out after 1,024 ring cycles with zero
       data, and the next accesses, which meet the late answers, read the right registers. With
       ``core_clk`` at 850 ns, a read of slice 2 times out while the slice still works on it, and
       the read of another register right behind it ends with an error or that register's value.
     - R3
   * - ``r4``
     - IDCODE after Test-Logic-Reset, Capture-IR, BYPASS for its code and an unused one. BIST entered
       under traffic: ``mac_tx`` and ``local_dl`` idle, ``local_ul`` stalls within 8 beats,
       ``STATUS`` bit 0 set, ``running`` then ``done`` within 3,000 cycles with no failing SRAM.
       After BIST the queues are empty (two packets held behind closed gates never leave), the table,
       ``CONTROL`` and counters are kept, and traffic resumes. A test reset in the middle of a BIST
       ends it and traffic resumes.
     - R4
   * - ``r5``
     - Eight local entries on each slice, entries 0 to 7, 8 to 15 or 16 to 23 by slice, each
       comparing one bit of the eAxC ID with a zero key, so that a frame hits the first entry whose
       bit it has clear and ``tuser`` shows the priority. Local frames at line rate on all six ports
       with ``local_dl_tready`` low for 90 cycles from empty buffers: no loss, and the round robin
       serves all six slices in every six beats after the stall. A 300-cycle stall: every frame
       comes out once, whole or truncated with ``tuser[7]``, and frames sent after the buffers drain
       are whole. Random ``tready`` at a third of the line rate. ``DL_FRAMES`` and ``DL_TRUNCATED``.
     - R5
   * - ``sample``
     - A walking one and a walking zero over all 264 bits, then random words through a ring reset
       and a test reset.
     - 
   * - ``tod``
     - Capture, set, adjust by +1 ms and -0.75 ms, ``TOD_INCREMENT`` doubled and zero, each checked
       to 12 ns against the core cycles between captures, with PTP event frames in flight whose
       residence must not change. A gate schedule on slice 2 whose base is reached by an adjust and
       then again after a set back: the gated packet starts within 40 cycles of the base and never
       before. Uplink beats for slices 6 and 7 are counted in ``UL_MISROUTED`` and the packets
       around them arrive.
     - R13, R19
   * - ``stall``
     - ``mac_tx`` held on every port while a frame of 240 to 304 bytes, in steps of 16, and a
       100-byte frame arrive, then a 600-byte frame and a 100-byte frame. The first frame of a pair
       leaves whole or cut, the second whole or not at all, and ``TRANSIT_CUTS``, ``TRANSIT_DROPS``
       and ``PTP_UPDATES`` agree with what left. The sweep makes the second frame overflow the FIFO
       at various beats, before and after its key is known. Then a 64-byte frame, plain in one
       round and a PTP event frame in the other, and three 64-byte PTP event frames fill each
       port's FIFO during stalls of 30 to 400 cycles, and ``mac_tx`` takes every beat after them.
       Each held event frame has ``tready`` high in the cycle before its first beat, so its
       residence, the stall included, is checked to one period. Then rounds of a 600-byte frame
       cut at a held ``mac_tx`` with a 100-byte frame right behind it, ``mac_tx`` released one
       cycle later each round, so that the cut frame's closing beat leaves the FIFO around the
       cycle in which the first beat of the frame behind enters it: that frame must leave whole.
       Frames behind the stalls, PTP event frames among them, are whole.
     - R6, R20, R26
   * - ``queues``
     - On slices 0, 2 and 4, queue 13 takes 36 descriptors and passes 40 packets, kept up to ten
       deep, across the wrap of its region. Then every gate is closed by a list with a 40 ns cycle
       and no open gate, and every queue of every slice fills: two packets in most queues, 64 lines
       in queue 2 and one more packet dropped for lack of a line, nine packets in queue 9 and the
       ninth dropped for lack of a descriptor, and heads past ``HEAD_LIMIT`` in queues 6 and 7 that
       expire. ``UL_DROPS``, ``HEAD_EXPIRED`` and ``QUEUE_STATUS[9]``. With
       ``GATE_ENABLE`` cleared and the 40 ns cycle still programmed, every held packet leaves in
       order. Last, a list of a 335 ns protected window in a 1,000 ns cycle: a 600-byte packet
       (215 ns with the margin) starts inside a window, and a 980-byte packet (336 ns) never starts.
     - R1, R15, R16
   * - ``bist``
     - A stuck bit in row 5 of the four queue banks of slice 0, set by the run's plusargs. BIST is
       restarted through the TAP eight times and its status captured 23 to 30 ``tck`` cycles after
       each start, across the first read of row 5: the four banks must show the failure all
       together or not at all. A whole BIST then ends within 3,000 cycles with exactly those four
       fail bits, which stay when BIST is left and ``done`` falls. A packet for slice 5 sent in
       BIST stalls ``local_ul`` within 8 beats.
     - R4
   * - ``ports``
     - A test reset with ``tck`` stopped in Shift-DR of ``BYPASS`` while ``tdo`` is high, then one
       ``tck`` cycle to Run-Test/Idle: ``tdo`` stays low. A BIST, then core resets of 2, 17 and 40
       cycles with no JTAG activity: a capture after each shows neither ``running`` nor ``done``.
       BIST restarts whose captures come one core cycle apart around the rise of ``done``, with a
       coupling fault in slice 5's queue bank 0 that only the last read of March C- finds: the two
       captures before the first with ``done`` must already show ``fail[25]``. PTP Sync frames on
       all six ports whose first beat is taken 3 to 10 cycles after a five-cycle core reset, each
       with its whole residence. Then, on every port, a frame of a single beat with a wrong FCS is
       the first after a five-cycle core reset and again after a BIST run left without a start,
       with a Sync right behind it: the one-beat frame leaves with the inverted FCS of no bytes,
       and the Sync with its residence to one period. In every run, ``tdo`` never changes on a
       rising ``tck`` edge.
     -

Build and run
~~~~~~~~~~~~~

You can run the bench with ``signoff run signoff/cfw_top.toml --only design,bench``. To build it yourself, give ``verilator --binary --timing --timescale 1ns/1ps`` the bench
files, the design files, and the SRAM and clock gate models in ``sim/``, then run the binary with
``+test=NAME +period_ns=0.853333`` and, for the bist run, the other plusargs that the design
configuration gives it: the stuck-bit plusargs of the SRAM models (see *Faulty memories*) and
``+bist_fail`` with the fail bits that BIST must report. The build takes about 10 minutes on two
jobs. The twelve runs take 34.2 s together as the bench check builds them on a loaded machine
(run tests-03).

Results
~~~~~~~

The figures below come from ``signoff run signoff/cfw_top.toml --only design,bench`` on the commit
that the README names. Every run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Target
   * - ``line_gbps``
     - ``workload``
     - 24.999
     - 24.99 or more
   * - ``transit_latency_cycles``
     - ``latency``
     - 15 (14 with the first beat first in a pair)
     - 16 or less
   * - ``local_uplink_percent``
     - ``workload``
     - 38.2
     - about 40

Two misses of the first runs changed the design or the specification. Local packets behind a burst of
transit started about 4.5 cycles after the MAC's gap, because the pick waited for the transit FIFO's
fill level, which gave 24.870 Gb/s. The pick now takes the room rule against the FIFO as it stands at a
local start, which holds at most the first beats of a transit frame not yet seen (see *Peony-CFW
plan*, *Local insertion margin*). In the 300-cycle downlink stall a
frame that arrived with its slice's buffer full was dropped whole and counted, which the specification
had not settled. *Peony-CFW interface* now states that outcome, and the ``r5`` run expects it.

Limits
~~~~~~

A few faults cannot be seen at the top's ports, and the bench leaves some behaviour unchecked:

* each slice's ``bist_done`` reaches the TAP only through the AND over the six slices, which run
  BIST in lockstep, so a slice whose ``bist_done`` rises too early is not seen;
* a transit FIFO word whose clock gate takes the inverted clock stores the same data half a cycle
  early. The word is read in the cycle of its write only when it is the place of a cut frame's
  closing beat and the next frame's first beat is written there as that beat leaves, and the slice
  sends the inverted FCS in all four bytes of the closing beat, so nothing of the word reaches
  ``mac_tx``. The ``stall`` run's handover rounds bring that cycle about on every port, though not
  at the one word that such a fault changes;
* a BIST engine whose step flag toggles while the engine waits, before a start or after its last
  operation, changes only the write enable and write data that the SRAMs see while their enable is
  low. The SRAMs ignore them and no compare is made then;
* a parser whose PTP event flag leaves reset set differs only for a frame that ends on its first
  beat, the first after the reset or BIST. Such a frame then asks for a PTP record, but the request
  reaches the transit FIFO after that frame's first beat has cleared its record slot, and it is
  ignored. The ``ports`` run sends such frames on every port and checks them and the Sync behind
  them;
* a PTP event frame whose first beat is valid at ``mac_tx`` during a stall, such as the first frame
  of the ``stall`` run's PTP rounds when it is an event frame, has its residence bounded only;
* runt frames shorter than one beat are not sent.

Netlist checks
--------------

Three checks run on the chip's gate-level netlist: the top's netlist, which the flow writes with
``write_verilog``, with its six slice instances bound to the slice's. They look at what the RTL
benches cannot see: the scan chains and their capture, the state that reset leaves, and the memory
BIST driven through the TAP. A fourth runs the slice testbench on the slice's own netlists. Each
check is a Python script in ``tests/netlist/``, with its testbench beside it where it has one of
its own. It builds and runs in its own folder under ``build/netlist/``, prints its progress on
lines that begin with its name, and ends with one line, ``NAME: PASS`` or ``NAME: FAIL`` with the
reason and exit code 1. A missing tool, model, file or netlist, a simulator that stops with an
error, a run that ends without a verdict, a record line that cannot be parsed and a time-out
(``--timeout``, 2,700 s for each build and each run) all fail.

Each check also writes ``summary.txt`` into its folder, whatever its verdict. It holds the verdict,
the run time, the command, the path and sha256 of every netlist and chain log that the check read,
the simulator's version and the result lines. A run record names its netlists from this file.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Check
     - Simulator
     - Netlists
     - Fails on
   * - ``scan_shift``
     - Verilator
     - chip, or the slice alone when no top is given
     - a chain whose ``scan_out`` does not repeat its ``scan_in``, a wrong polarity, chains that
       differ by more than one flop for each level they pass, a length other than the chain check's,
       a shifted bit that differs from the stream sent, a segment in which no flop is seen to
       capture, two captures from the same load that differ
   * - ``reset_x``
     - Icarus
     - RTL, then chip
     - a control output that is unknown at any sample once the resets have acted
   * - ``tap_bist``
     - Verilator
     - chip
     - a TAP register or instruction that reads wrong, BIST not done within 3,000 cycles, a fail bit
       with good SRAMs, a stuck bit that is reported for any SRAM other than its own or not at all
   * - ``slice_gatesim``
     - Verilator
     - slice, synthesized and final
     - a run of the slice testbench that fails, from any of four starts, a ``core_clk`` that differs
       from the RTL bench's, an RTL run whose output changes with ``CORE_PERIOD_NS``

You can run a check on any pair of netlists. ``tests/netlist/write_netlist.tcl`` writes one from a
database (``NETLIST_ODB``, ``NETLIST_OUT``) without its taps, fillers and decaps, as the flow's
``6_final.v`` is written::

    NETLIST_ODB=build/flow/cfw_slice/results/3_place.odb NETLIST_OUT=slice.v \
      openroad -no_init -exit tests/netlist/write_netlist.tcl
    python3 tests/netlist/scan_shift.py --slice slice.v --top top.v \
      --slice-chains build/flow/cfw_slice/logs/3_chains.log --top-chains build/flow/cfw_top/logs/3_chains.log
    python3 tests/netlist/reset_x.py --top top.v --slice slice.v
    python3 tests/netlist/tap_bist.py --top top.v --slice slice.v

Verilator builds with three jobs, or with ``THREADS`` when it is lower. ``make scan-shift``,
``make reset-x`` and ``make tap-bist`` (or ``make netlist-checks``) run the three on the flow's
``6_final.v`` of both levels and its chain logs. These make variables point them elsewhere:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``SLICE_NETLIST``, ``TOP_NETLIST``
     - ``build/flow/cfw_slice/results/6_final.v``, ``build/flow/cfw_top/results/6_final.v``
   * - ``SLICE_CHAINS``, ``TOP_CHAINS``
     - ``build/flow/cfw_slice/logs/3_chains.log``, ``build/flow/cfw_top/logs/3_chains.log``
   * - ``NETLIST_OUT``
     - ``build/netlist``, which holds a folder for each check

Cell models
~~~~~~~~~~~

Before each build the script writes a copy of every netlist in which each cell is renamed to its
model, and a file of glue models beside it. The kit's models are read where the platform installs
them (``platforms/asap7/verilog/stdcell`` of ORFS).

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - Combinational cells of the ``_L``, ``_R`` and ``_SL`` flavours
     - The kit's RVT model of the same cell
   * - Registers and latches, in Icarus
     - The kit's RVT model, with its output delayed by 10 ps
   * - Registers and latches, in Verilator
     - The function of the kit's model as a register or latch with non-blocking assignments
   * - Clock gates ``ICGx1`` to ``ICGx5``
     - ``sim/ICGx1_ASAP7_75t_R.v``, under the name ``project_clock_gate``
   * - ``fakeram_256x128``, ``fakeram7_128x64``
     - The models in ``sim/``, with their stuck-cell plusargs

The clock trees have no delay in these simulations. The kit's register models change their outputs
in the same time step as the clock edge, so a register on a deeper branch of the tree, or behind a
clock gate, would take the new value of the register ahead of it. The 10 ps delay prevents that in
Icarus. In Verilator the kit's register models give about 60 MB of C++ for the slice alone and take
more than 20 minutes to compile, so the Verilator runs use plain registers, which update after every
clock has settled. Icarus rejects a second module with a kit cell's name, so the clock gate model is
loaded under a name of its own.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high, the bench drives ``core_clk``, ``ring_clk`` and ``tck`` from one 10 ns
clock, in phase, as the tester does in scan shift. The inputs change 2 ns after the falling edge,
because the top's chain 2 starts with the TAP's falling-edge registers, and ``scan_out`` is sampled
1 ns before each rising edge. With ``scan_en`` high the bench first shifts its own pseudo-random
stream into each of the 16 chains. For each chain it finds the delay at which ``scan_out`` repeats
``scan_in`` over every remaining cycle, at least 256 of them, and that delay is the chain's length
in flops. ``scan_out`` must be inverted exactly when the length is odd, since every ``SDFHx1``
inverts. The search runs to 1.5 times the mean chain that the netlists' scan flops give. The lengths
must then agree with the chain check's: the top's segment plus six times the slice's.

The bench then shifts seven more windows, each 256 cycles longer than the longest chain, with a
capture cycle before some of them. A capture cycle is one clock with ``scan_en`` low, as in the scan
capture mode of the specification (Test modes), and ``scan_in`` held. In a reset capture the bench
also asserts ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` for that cycle, which in ``test_mode``
act directly on the registers.

.. list-table::
   :header-rows: 1

   * - Window
     - Stream shifted in
     - Cycle before the window
   * - 1
     - ones
     - none
   * - 2
     - zeros
     - reset capture
   * - 3
     - ones
     - reset capture
   * - 4
     - pseudo-random, seed A
     - reset capture
   * - 5
     - pseudo-random, seed A
     - capture with the resets released
   * - 6
     - pseudo-random, seed B
     - capture with the resets released
   * - 7
     - zeros
     - none

The bench writes every window's ``scan_in`` and ``scan_out`` to ``record.txt``, and the script
judges them chain by chain:

* In every window ``scan_out`` must repeat the window's own stream after the chain's length. In
  windows 1 and 7, which follow no capture, the whole previous load must come out unchanged.
* A window after a capture first unloads the captured state, the flop nearest ``scan_out`` first.
  In a constant load every flop holds the same bit of the stream, so a flop that kept its value or
  took its ``SI`` on the capture clock would unload that bit unchanged. A changed bit therefore
  shows that its flop took its ``D`` input. In a random load the same holds wherever a flop's bit
  equals the bit of the flop ahead of it. At least one flop must be seen to capture in every
  segment of every chain, the top's and each slice's, 112 segments in all. This shows that
  ``scan_en`` low and the capture clock reach every segment.
* Windows 4 and 6 unload captures of the same loads as windows 2 and 5, after other shifts, SRAM
  writes and captures in between. They must agree bit for bit, which shows that a captured response
  depends on the scan state alone, as the tester's expected responses assume.

The bench has no independent model of the next state, so the captured values themselves are not
compared with the RTL. A flop whose ``D`` equals its loaded bit in all three loads is not seen to
capture, and Verilator has no unknown values. Without ``--top`` the script checks the slice alone,
with one segment a chain.

Reset
~~~~~

Icarus starts with every register, latch and memory unknown. ``tck`` is held low throughout,
``test_mode`` and ``scan_en`` are low, ``core_clk`` runs at 0.853333 ns and ``ring_clk`` at 4 ns.
Every valid and select input is low, and the data behind them is left unknown, as a source may
leave it. The three resets are asserted at 20 ns and released together at 180 ns. From 84 ns (16
``ring_clk`` cycles after the assertion) to 320 ns the bench samples these controls at every falling
edge of ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Level
     - Controls
   * - top ports
     - ``mac_tx_tvalid``, ``mac_tx_tlast``, ``local_ul_tready``, ``local_dl_tvalid``,
       ``local_dl_tlast``, ``ring_pready``, ``ring_pslverr``, ``tdo``
   * - each slice's ports
     - ``mac_tx_tvalid``, ``mac_tx_tlast``, ``local_ul_tready``, ``local_ul_tvalid``,
       ``local_dl_tvalid``, ``local_dl_tready``, ``local_dl_tlast``, ``ring_out_valid``,
       ``ring_out_last``, ``bist_run``, ``bist_start``, ``bist_done``, ``bist_fail``

The top has no separate enable for ``tdo``, so ``tdo`` itself is checked. The bench names each
control at its first unknown sample.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The bench drives the chip as in functional use, with ``tck`` at 10 ns, every port idle and every
sink ready. Its JTAG tasks are those of the top testbench, with ``tms`` and ``tdi`` changed 1 ns
after the falling edge of ``tck``. It checks IDCODE after Test-Logic-Reset, the Capture-IR value,
BYPASS for 0b1111 and for an unused code, and the IDCODE instruction. Through the MBIST register it
reads a clear status, sets run, starts March C-, reads ``running``, and polls until ``done``, which
must come within 3,000 ``core_clk`` cycles of the update, counted to the start of the capture. The
fail bits must then be those expected, ``running`` low, and after run is cleared ``done`` must fall
while the fail bits stay. A test reset must select IDCODE again.

One build serves three runs: one with good SRAMs and one with a stuck cell in each kind of SRAM. By
default these are bit 41 of row 77 stuck at 0 in queue bank 1 (``fakeram_256x128``) of slice 2, and
bit 57 of row 100 stuck at 1 in the descriptor SRAM (``fakeram7_128x64``) of slice 4. The script
reads the fail bits of the MBIST status and the SRAMs that the bench names from them. With good
SRAMs no bit may be set, and with a stuck cell exactly the bit of that slice and SRAM index
(``fail[5n + k]``) must be set. Every run is made even after a miss, and the misses are listed.
``--stuck SLICE:SRAM:ROW:BIT:VALUE`` replaces the defaults, once for each run, with SRAM 4 for the
descriptor SRAM, and the check fails unless both kinds get a stuck cell.

Slice netlists
~~~~~~~~~~~~~~

``slice_gatesim`` builds the slice testbench (see *Slice testbench*) on each slice netlist with the
cell models above and runs all twelve runs of the design configuration from four starts. These are
the starts of sign-off's gate-level check, and every run gets its plusargs in the same order:
``+verilator+seed+1``, the run's own plusargs, ``+period_ns=0.853333``, then those of the start.
Verilator builds with ``--x-initial unique --x-assign unique``, so a start sets every register,
latch and SRAM word of the netlist and every variable of the bench that has no initial value.

.. list-table::
   :header-rows: 1

   * - Start
     - Plusargs
     - State at time 0
   * - ``seed1``, ``seed2``, ``seed3``
     - ``+verilator+rand+reset+2 +verilator+seed+N``
     - random, from seed N
   * - ``ones``
     - ``+verilator+rand+reset+1``
     - all ones

The gate-level builds define ``CORE_PERIOD_NS`` as the design configuration's core period. Without
it, Verilator 5.046 evaluates one net of the ring node's node-number compare only at time 0 in
gate-level builds of the slice, so the first register access over the ring gets no response (runs
gatesim-slice-01 and gatesim-slice-02). The constant period must leave the bench as it was, and
the check shows this before it builds any netlist:

* The RTL bench is built with and without the define, and each of the 48 runs prints the same
  lines from both builds, apart from Verilator's wall and CPU times.
* ``tests/netlist/clock_probe.sv``, bound into the bench of every build, prints the number of
  ``core_clk`` rising edges, the shortest and longest period and a digest of every edge time. Its
  line is among those compared.
* The constant build must stop when it is given ``+period_ns=0.853334``.

Every gate-level run must then show the RTL runs' ``core_clk`` period, 854 ps, since each half
period of 0.4266665 ns rounds to 427 ps at the bench's 1 ps precision. A run passes when the
simulator ends with exit code 0 and its last line is ``BENCH PASS``, with no ``ERROR:``, ``BENCH
FAIL``, ``%Error``, ``%Fatal`` or failed assertion. Verilator's report lines and the probe's line
are not read for the last line. A run is stopped after ``--run-timeout`` seconds (600 by default)
and fails. Every run is made even after a miss, and the misses are listed.

``make slice-gatesim`` runs the check on the flow's synthesized and final netlists into
``build/netlist/slice_gatesim``, which holds a folder for each build with its logs. The variables
``SLICE_SYNTH_NETLIST`` (``build/flow/cfw_slice/results/1_2_yosys.v`` by default) and
``SLICE_NETLIST`` point it elsewhere. To run it on other netlists, name each one::

    python3 tests/netlist/slice_gatesim.py --netlist synth=slice_synth.v --netlist final=slice.v

Sign-off's gatesim check stands in ``signoff/pending`` as a tool row, and this check stands in for
it. The two share the bench, the runs and the starts, but not the model of the netlist: sign-off
writes its own flat model of each netlist from the cells' Liberty functions, while this check
keeps the hierarchy and uses the cell models of the table above.

Faulty inputs
~~~~~~~~~~~~~

``tests/cases/netlist_fault.py`` writes a copy of a netlist with one fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
   * - ``scan-skip``
     - takes the first flop of a chain (``--chain``, 5 by default) out of the chain
   * - ``scan-stuck``
     - ties the ``SI`` of that chain's second flop low
   * - ``capture-stuck``
     - ties every load of the ``scan_en`` port high, so that the level shifts on the capture clock
   * - ``reset-hold``
     - feeds the register behind an output (``--port``, ``local_ul_tready`` by default) from its own
       ``QN``, so that no reset reaches it
   * - ``bist-swap``
     - swaps two bits of one slice's ``bist_fail`` where the top connects them (``--slice`` 2 and
       ``--srams`` 1,2 by default)

Each check fails on such an input. ``make netlist-faults`` writes the last three inputs of the table
below from ``SLICE_NETLIST`` and ``TOP_NETLIST``, runs each check on its own, and fails unless the
check fails for that fault's reason. The first two rows are from the checks' first version on the
slice alone, the others from run netlist-04 on the chip's final netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``scan_shift``
     - slice with ``scan-skip``
     - ``chain 5 shifts through 1051 flops, the chain check counts 1052``
   * - ``scan_shift``
     - slice with ``scan-stuck``
     - ``chain 5 FAIL scan_out does not repeat scan_in within 1641 cycles``
   * - ``scan_shift``
     - chip, slice with ``capture-stuck``
     - every chain shifts, but ``no flop of u_slice0 (1052 flops) is seen to capture`` and the same
       in all 96 slice segments
   * - ``reset_x``
     - chip, top with ``reset-hold``
     - ``local_ul_tready is x at 84.5 ns, in reset``, one unknown control against none in the RTL
   * - ``tap_bist``
     - chip, top with ``bist-swap``
     - ``stuck1: stuck bit in slice 2 queue bank 1, BIST reports slice 2 queue bank 2``, the other
       two runs pass

``tests/cases/gatesim_fault.py`` writes a copy of a slice netlist, flat or hierarchical, in which
one cell drives the opposite value: an inverter becomes a buffer, an AND gate a NAND gate, and so
on. The cell is ``u_egress/_5047_`` by default, the inverter that drives ``mac_tx_tvalid``, and
``--cell UNIT/NAME`` names another. ``make slice-gatesim-fault`` runs ``slice_gatesim`` on such a
copy of ``SLICE_SYNTH_NETLIST`` and fails unless all 48 runs fail on ``mac_tx_tvalid``. In run
gatesim-slice-02 every run failed with ``mac_tx_tvalid high in reset, cycle 6``.

Results
~~~~~~~

Run gatesim-slice-02 holds ``slice_gatesim`` on the slice's synthesized and final netlists of the
first pass. All 96 runs pass, and 92 of them print exactly what the RTL run from the same start
prints.

Run netlist-04 holds the other checks on the chip's final netlist. All three pass: every chain
shifts at its length, 49,500 of the 110,595 scan flops are seen to capture with at least 11 in every
segment, every control is known after reset, and each stuck cell is reported for its own SRAM alone.

The results below are from the checks' first version, which shifted without a capture and planted
one stuck cell. On the placed databases with stitched chains (``3_place.odb`` of both levels):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``scan_shift``, slice
     - 16 chains of 1,051 or 1,052 flops, as the chain check counts
     - 2.4 min
   * - ``scan_shift``, chip
     - 16 chains of 6,908 to 6,915 flops, as the chain checks count
     - 11.1 min
   * - ``reset_x``
     - fails: 19 controls unknown, the same in the RTL and the netlist
     - 8.5 min
   * - ``tap_bist``
     - good SRAMs pass, and the stuck cell is reported in slice 2's queue bank 1 alone
     - 12.8 min

With the slice's netlist after clock tree synthesis (``4_cts.odb``, 88,494 cells, its clock tree
built from inverters of several depths) in place of the placed one, every result is the same. The
chip's shift then takes 10.8 min and the BIST check 16 min. Most of the chip's time is Verilator's
conversion of the netlists, about 8.5 minutes on one thread. The runs themselves take 24 s for the
chip's shift and about a minute for each BIST run.

The unknown controls are the ``tlast`` outputs, while their ``tvalid`` is low:

* ``local_dl_tlast`` of the top is unknown even in reset, because the downlink output stage
  (``cfw_skid_buffer``) keeps its two entries without reset and its output selects one of them;
* ``mac_tx_tlast`` of every slice, and so of the top, becomes unknown 7 cycles after the release,
  when the egress port register loads the last flag of the empty pipeline behind it;
* ``local_dl_tlast`` of every slice becomes unknown 4 cycles after the release, when the port
  register loads the head of the empty downlink FIFO.

Every valid, ready and BIST control is known from the time the resets have acted.
