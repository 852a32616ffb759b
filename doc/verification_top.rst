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
and the deadline on the first beat and random bits in ``tuser[31:0]`` of the others. The downlink
sink reassembles each slice's frames by ``tdest`` and drives ``tready`` always high, at random, or
low for a stall. The APB master can begin an access at any moment, so an access can start in the
first cycle after a reset. The JTAG driver changes ``tms`` and ``tdi`` on the falling edge of
``tck``, samples ``tdo`` on the rising edge, and scans the instruction and data registers from
Run-Test/Idle.

``core_clk`` takes its period from ``+period_ns``, ``ring_clk`` runs at 4.0 ns and ``tck`` at 10 ns.
The r3 run stops ``core_clk`` for its time-out.

How results are checked
~~~~~~~~~~~~~~~~~~~~~~~

Every frame carries its origin, its port or slice and queue, and its own number in the destination
address. The first beat at ``mac_tx`` therefore tells a local packet from a transit frame, and the
scoreboard knows every frame that leaves without relying on order. It checks:

* the route of each frame, from the model's decision on the bench's copy of each slice's table;
* every byte of each frame at ``mac_tx`` against the model's egress copy, FCS included, with an
  ingress FCS made bad by one flipped bit so that a design that passes the FCS through is caught;
* the residence added to each PTP event frame, measured in core cycles by the bench, to one core
  period when ``mac_tx_tready`` was high in the cycle before the first beat, and otherwise between
  zero and the cycle in which the first beat was taken;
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
* counters, read through the ring once the traffic has drained.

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
       both MAC phases, each frame alone on every port. Prints ``FIGURE transit_latency_cycles``,
       from the first beat taken at ``mac_rx`` to the first beat valid at ``mac_tx``, and fails
       above 16.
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
       data, and the next accesses, which meet the late answers, read the right registers.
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
     - Local frames at line rate on all six ports with ``local_dl_tready`` low for 90 cycles from
       empty buffers: no loss, and the round robin serves all six slices in every six beats after
       the stall. A 300-cycle stall: every frame comes out once, whole or truncated with
       ``tuser[7]``, and frames sent after the buffers drain are whole. Random ``tready`` at a third
       of the line rate. ``DL_FRAMES`` and ``DL_TRUNCATED``.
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

Build and run
~~~~~~~~~~~~~

You can run the bench with ``signoff run signoff/cfw_top.toml --only design,bench``. The design
configuration must list ``tb/cfw_tb_if.sv`` among the bench files and the eight runs above as
plusargs. To build it yourself, give ``verilator --binary --timing --timescale 1ns/1ps`` the bench
files, the design files, and the SRAM and clock gate models in ``sim/``, then run the binary with
``+test=NAME +period_ns=0.853333``. The build takes about 10 minutes on two jobs. The eight runs take
11 s together as the bench check builds them.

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
     - 24.870
     - 24.99 or more
   * - ``transit_latency_cycles``
     - ``latency``
     - 15 (14 with the first beat first in a pair)
     - 16 or less
   * - ``local_uplink_percent``
     - ``workload``
     - 38.2
     - about 40

Against the RTL as it stands, seven runs pass and one fails:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Run
     - Result
     - Miss
   * - ``r5``
     - fail
     - In the 300-cycle stall each slice drops its frame 18, which arrives entirely while its
       buffer is full, without any beat on ``local_dl``, yet counts it in ``DL_TRUNCATED`` (2 against
       the one truncated frame that came out, with ``DL_FRAMES`` equal to the frames that came out).
       The first error is at core cycle 6299.
   * - ``workload``
     - pass, figure short
     - Every change from transit to local at ``mac_tx`` starts the local packet about 4.5 cycles
       after the MAC's gap has ended, about 19 times in 210 frames on each port (first at core
       cycle 7518 on port 0). Local after local and transit after local leave no idle cycle.
   * - all others
     - pass
     -

In the other outcomes that the specification leaves open, the design behaved as follows. The
frames whose first beat came in the first cycle after the core reset were discarded as fragments.
The first ring read after the core reset returned the reset value. The write in flight at the ring
reset was not done, and the write that timed out with ``core_clk`` stopped was done once the clock
ran again. BIST ended between 2,151 and 2,611 cycles after its start. A time-of-day capture lands
39 core cycles into its APB write.
