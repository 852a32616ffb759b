Peony-CFW interface
===================

Peony-CFW forwards eCPRI fronthaul frames along the daisy-chained 25GbE links of a three-sector radio
unit. The top level, ``cfw_top``, holds six copies of the slice, ``cfw_slice``, each carrying one
direction of one chain. This document gives what you see at the ports and registers of both levels.
The floorplan, clocking and derivations are in *Peony-CFW plan*.

Conventions
-----------

Every stream port follows AXI4-Stream: a beat transfers in a cycle where ``tvalid`` and ``tready`` are
both high, and a source holds ``tvalid`` and the beat until then. Byte 0 of a beat is ``tdata[7:0]``
and is the first byte on the wire. ``tkeep`` is all ones except on a beat with ``tlast``, where it
holds contiguous ones from lane 0. Frames on the MAC ports include their 4-byte FCS. Multi-byte
header fields are big-endian, as on the wire.

Times are nanoseconds unless stated. The time of day (``tod``) counts whole nanoseconds in 64 bits.
The residence timebase (``timebase``) is a separate free-running count of nanoseconds with 16
fractional bits. It advances by ``TOD_INCREMENT`` each ``core_clk`` cycle, as the time of day does, but
no set, adjust or core reset changes it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - both
     - 1.171875 GHz (0.853333 ns). Every data port except the register ports is on this clock.
   * - ``ring_clk``
     - both
     - 250 MHz. Register access: the APB port and the register ring.
   * - ``tck``
     - top
     - Test clock, at most 100 MHz. JTAG port.
   * - ``core_rst_n``
     - both
     - Core reset, active low, asserted asynchronously, released synchronously by a synchronizer in
       each level.
   * - ``ring_rst_n``
     - both
     - Ring reset, active low, handled as ``core_rst_n`` in the ring domain.
   * - ``trst_n``
     - top
     - Test reset, active low, asynchronous. Puts the TAP in Test-Logic-Reset without any ``tck``
       edge and clears the BIST command.

The three clocks are mutually asynchronous. While ``test_mode`` is high, the reset synchronizers are
bypassed and the reset pins act directly.

A reset of one domain alone has this effect:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the core domain of every slice and of the top: queues, FIFOs, frames in flight,
       counters, configuration registers (to their reset values) and the time of day. A frame that is
       part-way out of ``mac_tx`` or ``local_dl`` is abandoned without ``tlast``. The ring keeps
       running: a register access to a node whose core domain is in reset ends at once with an error.
   * - ``ring_rst_n``
     - Resets the ring controller and every ring node. An APB access in progress is abandoned, and a
       register write that was in flight is either done or not done. Traffic is not affected.
   * - ``trst_n``
     - Resets the TAP and the BIST command. A BIST in progress stops, and the slices leave BIST
       (see *Memory BIST*). Traffic and registers are not affected.

No port accepts a transfer while the logic behind it is in reset. The release of a reset passes a
synchronizer, so the logic leaves reset two or three cycles after the reset pin rises. While the core
domain is in reset, and for the first three ``core_clk`` cycles after ``core_rst_n`` rises, a core port
may refuse transfers: ``local_ul_tready``, ``mac_tx_tvalid`` and ``local_dl_tvalid`` are low while the
logic is in reset. After ``core_rst_n`` falls, these ports may still transfer at the first two
``core_clk`` edges, and are idle from the third. Such a transfer belongs to the frame or packet that
the reset abandons. ``mac_rx`` has no ready. A frame whose first beat comes in those three cycles is
either taken whole or discarded as a fragment (see *MAC receive*), and a beat in reset is ignored. From
the fourth cycle after ``core_rst_n`` rises, every core port works normally. In the same way,
``ring_pready`` is low while the ring domain is in reset, and an access that starts in the first three
``ring_clk`` cycles after ``ring_rst_n`` rises completes normally, only later.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``core_clk``, ``ring_clk``
     - 1
     - in
     - Clocks.
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
     - in
     - Resets.
   * - ``slice_id``
     - 3
     - in
     - Position of this slice, 0 to 5 from west to east. Static, tied off by the top.
   * - ``mac_rx_tdata``
     - 32
     - in
     - Receive beat from the MAC.
   * - ``mac_rx_tkeep``
     - 4
     - in
     - Byte enables.
   * - ``mac_rx_tlast``
     - 1
     - in
     - Last beat of a frame.
   * - ``mac_rx_tuser``
     - 1
     - in
     - First beat of a frame.
   * - ``mac_rx_tvalid``
     - 1
     - in
     - Beat valid. There is no ready.
   * - ``mac_tx_tdata``
     - 32
     - out
     - Transmit beat to the MAC.
   * - ``mac_tx_tkeep``
     - 4
     - out
     - Byte enables.
   * - ``mac_tx_tlast``
     - 1
     - out
     - Last beat of a frame.
   * - ``mac_tx_tvalid``
     - 1
     - out
     - Beat valid.
   * - ``mac_tx_tready``
     - 1
     - in
     - The MAC takes the beat.
   * - ``local_ul_tdata``
     - 128
     - in
     - Uplink beat from the framer.
   * - ``local_ul_tkeep``
     - 16
     - in
     - Byte enables.
   * - ``local_ul_tlast``
     - 1
     - in
     - Last beat of a packet.
   * - ``local_ul_tdest``
     - 7
     - in
     - Bits 6 to 4: slice. Bits 3 to 0: queue.
   * - ``local_ul_tuser``
     - 33
     - in
     - Bit 32: first beat of a packet. Bits 31 to 0: transmit deadline, on the first beat.
   * - ``local_ul_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``local_ul_tready``
     - 1
     - out
     - The slice takes the beat.
   * - ``local_dl_tdata``
     - 128
     - out
     - Downlink beat to the framer.
   * - ``local_dl_tkeep``
     - 16
     - out
     - Byte enables.
   * - ``local_dl_tlast``
     - 1
     - out
     - Last beat of a frame.
   * - ``local_dl_tuser``
     - 8
     - out
     - Bits 5 to 0: index of the matching entry (every beat). Bit 6: bad ingress FCS (last beat).
       Bit 7: frame truncated (last beat).
   * - ``local_dl_tvalid``
     - 1
     - out
     - Beat valid.
   * - ``local_dl_tready``
     - 1
     - in
     - The framer takes the beat.
   * - ``tod``
     - 64
     - in
     - Time of day in whole nanoseconds.
   * - ``timebase``
     - 48
     - in
     - Residence timebase: nanoseconds in bits 47 to 16, fraction in bits 15 to 0.
   * - ``ring_in_data``, ``ring_out_data``
     - 16
     - in, out
     - Register ring flit.
   * - ``ring_in_valid``, ``ring_out_valid``
     - 1
     - in, out
     - Flit valid.
   * - ``ring_in_last``, ``ring_out_last``
     - 1
     - in, out
     - Last flit of a packet.
   * - ``bist_run``
     - 1
     - in
     - BIST mode. While high, the slice's data path is held in reset.
   * - ``bist_start``
     - 1
     - in
     - One-cycle pulse while ``bist_run`` is high: starts March C- on all five SRAMs.
   * - ``bist_done``
     - 1
     - out
     - BIST complete. Falls at ``bist_start`` and when ``bist_run`` falls.
   * - ``bist_fail``
     - 5
     - out
     - Per SRAM, sticky until the next start: bits 3 to 0 are queue banks 0 to 3, bit 4 the
       descriptor SRAM.
   * - ``test_mode``
     - 1
     - in
     - Scan test mode. Low in functional use.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Low in functional use.
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - Scan chain segments. ``scan_out`` is low in the RTL and is connected when the chains are
       stitched.

``bist_run`` and ``bist_start`` are on ``core_clk`` and come from registers in the top. ``slice_id``,
``test_mode`` and ``scan_en`` are static in functional use.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``core_clk``, ``ring_clk``, ``tck``
     - 1
     - in
     - Clocks.
   * - ``core_rst_n``, ``ring_rst_n``, ``trst_n``
     - 1
     - in
     - Resets.
   * - ``mac_rx_tdata``, ``_tkeep``, ``_tlast``, ``_tuser``, ``_tvalid``
     - 192, 24, 6, 6, 6
     - in
     - Slice *n* uses bits 32\ *n* to 32\ *n* + 31 of ``tdata``, 4\ *n* to 4\ *n* + 3 of ``tkeep``, and
       bit *n* of the others.
   * - ``mac_tx_tdata``, ``_tkeep``, ``_tlast``, ``_tvalid``, ``_tready``
     - 192, 24, 6, 6, 6
     - out (``tready`` in)
     - Packed as ``mac_rx``.
   * - ``local_ul_tdata``, ``_tkeep``, ``_tlast``, ``_tdest``, ``_tuser``, ``_tvalid``, ``_tready``
     - 128, 16, 1, 7, 33, 1, 1
     - in (``tready`` out)
     - One uplink stream for all slices, as at the slice.
   * - ``local_dl_tdata``, ``_tkeep``, ``_tlast``, ``_tdest``, ``_tuser``, ``_tvalid``, ``_tready``
     - 128, 16, 1, 3, 8, 1, 1
     - out (``tready`` in)
     - One downlink stream for all slices. ``tdest`` is the slice.
   * - ``sample_in``, ``sample_out``
     - 264, 264
     - in, out
     - Low-PHY sample bus. ``sample_out`` is ``sample_in`` delayed by exactly four ``core_clk`` cycles,
       every bit alike.
   * - ``ring_psel``, ``ring_penable``, ``ring_pwrite``, ``ring_paddr[15:0]``, ``ring_pwdata[31:0]``
     - 
     - in
     - APB target on ``ring_clk``.
   * - ``ring_prdata[31:0]``, ``ring_pready``, ``ring_pslverr``
     - 
     - out
     - APB response.
   * - ``tms``, ``tdi``, ``tdo``
     - 1
     - in, in, out
     - JTAG. ``tdo`` changes on the falling edge of ``tck``.
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - Scan test controls.
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - Scan chains. ``scan_out`` is low in the RTL.

MAC receive
-----------

At line rate the MAC presents two valid beats in every three cycles, and 20 bytes of preamble and gap
(7.5 cycles) between frames. ``mac_rx_tuser`` is high on the first beat of every frame and low on
the others. After a core reset or a BIST, and at power-up, the slice discards beats until one with
``mac_rx_tuser`` high arrives, and counts each discarded partial frame in ``RX_FRAGMENTS``. In mid-frame
the flag is ignored.

Every frame is parsed on the fly:

.. list-table::
   :header-rows: 1

   * - EtherType (bytes 12 and 13, or 16 and 17 behind 0x8100)
     - Key
     - Note
   * - 0xAEFE, eCPRI, message type (byte 15, or 19 behind a tag) 0, 1 or 2
     - type bit 0, eAxC ID from bytes 18 and 19 (22 and 23 behind a tag)
     - Other message types have no key and never hit.
   * - 0xFC3D, IEEE 1914.3
     - type bit 1, bits 15 to 8 zero, flow ID from byte 15 (19 behind a tag)
     -
   * - 0x88F7, PTP over Ethernet
     - none
     - Event messages (``messageType`` 0 to 3, low nibble of byte 14 or 18) get a residence update.
   * - anything else
     - none
     -

One VLAN tag (0x8100) is recognised. A frame that ends before its key is complete has no key. The key
is 17 bits: the type bit at bit 16 and the 16-bit ID below it. The slice checks each frame's FCS.

Forwarding
----------

The key is compared with every enabled entry of the match table: entry *i* hits when
``(key ^ MATCH_KEY[i]) & MATCH_MASK[i]`` is zero in all 17 bits. The entry with the lowest index that
hits decides:

.. list-table::
   :header-rows: 1

   * - Action
     - Value
     - Outcome
   * - transit
     - 0
     - Sent on ``mac_tx``.
   * - local
     - 1
     - Sent on ``local_dl``, never on ``mac_tx``.
   * - discard
     - 2
     - Dropped and counted in ``DISCARDS``.
   * - reserved
     - 3
     - As transit.

A frame with no key or no hit is transit. A frame that goes local or is discarded never starts at
``mac_tx``. Transit frames cut through: the first beat of a frame is valid at ``mac_tx`` at most 16
cycles after its first beat is taken at ``mac_rx``, when no other frame is being sent.

A table entry is used as it stands in the cycle in which the lookup reads it. A ring write to an entry
during a lookup therefore gives that frame either the old or the new value of the written word, and
the order is free. To change an entry safely, clear its enable first.

MAC transmit
------------

The slice sends transit frames and local uplink packets, one whole frame at a time, and chooses only
between frames. The MAC may hold ``mac_tx_tready`` low at any time, and at line rate takes two beats in
three cycles with 7.5 cycles of gap between frames. ``mac_tx_tvalid`` may fall between two beats of a
frame when the cut-through transit frame behind it has not arrived yet, and the MAC must accept that.
``mac_tx_tvalid`` may also fall within a local packet, and the MAC must accept that too.

The slice replaces the last four bytes of every frame with a freshly computed FCS over the bytes
before them. It inverts that FCS when the ingress FCS was bad, and when the frame is cut.

For PTP event messages over Ethernet, the slice adds the residence time to the 64-bit
``correctionField`` (bytes 22 to 29 of the frame, or 26 to 33 behind a tag), in units of 2^-16 ns.
The residence time is the ``timebase`` in the cycle where the first beat is valid at ``mac_tx``, less
the ``timebase`` in the cycle where the first beat was taken at ``mac_rx``, within one ``core_clk``
period, provided ``mac_tx_tready`` was high in the cycle before the first beat. A step of the time of
day while the frame is resident does not change the residence time. PTP over UDP is forwarded
unchanged, apart from the FCS. Local uplink packets get no residence update, only a new FCS.

Transit buffering and faults
----------------------------

The transit FIFO holds 64 beats. A transit frame is started when its first beat is read from the FIFO
toward ``mac_tx``.

* A frame that overflows the FIFO before it has started is dropped whole: none of it is sent, the
  rest of its beats are discarded, and it is counted in ``TRANSIT_DROPS``.
* A frame that overflows after it has started is cut: the rest of its ingress beats are discarded,
  and the slice ends it on ``mac_tx`` after the beats already buffered, with one more beat that
  carries the inverted FCS of what was sent and ``tlast``. It is counted in ``TRANSIT_CUTS``.

Frames behind a dropped or cut frame are not affected.

Local uplink
------------

The framer sends packets of 64 to 16,383 bytes on ``local_ul``. A packet is a complete Ethernet frame
including four FCS bytes, whose value the slice replaces. ``tuser[32]`` marks the first beat, and
``tuser[31:0]`` on that beat gives the transmit deadline, in the low 32 bits of the time of day. A
slice takes the beats whose ``tdest[6:4]`` equals its ``slice_id`` and queues them in queue
``tdest[3:0]``. It discards a beat addressed to another slice. After a core reset or a BIST, the slice
discards beats until one with ``tuser[32]`` high arrives, and counts each discarded partial packet in
``UL_FRAGMENTS``.

Each of the 16 queues owns a region of lines (16 bytes each) and a region of descriptors, set by
``QUEUE_LINES`` and ``QUEUE_DESCS``. A packet is stored as it arrives. It is dropped and counted in
``UL_DROPS`` when it needs more lines than are free in its region, or when no descriptor is free at its
last beat. The largest packet that a queue can hold is therefore its region.

Each queue sends its packets in the order they arrived. Among the queues whose head packet is
eligible, the slice sends the head with the earliest deadline. Deadlines compare modulo 2^32: *a* is
earlier than *b* when ``a - b``, taken as a signed 32-bit number, is negative. Ties go to the lower
queue number. The pick works on a view of the heads, gates and FIFO that is at most 12 cycles old, so at
a start a head that has been eligible for fewer than 12 cycles may be passed over.

A head packet of *L* bytes, with *B* = ceil(*L*/4) beats, lasts *D* = 0.32 × (*L* + 20) ns on the
link, gap included. It is eligible when all of these hold:

1. its queue's gate is open, and stays open for at least *D* + 16 ns;
2. no transit frame is in progress at ``mac_rx`` or waiting in the transit FIFO, and every beat of the
   frames and packets ahead of it has been taken at ``mac_tx``;
3. either the protected window is open and stays open for at least *D* + 16 ns, or the transit FIFO
   has at least *B* + 12 free beats.

Condition 2 is checked in the cycle in which the packet starts. The first beat is valid at ``mac_tx``
5 cycles after the start, whatever ``mac_tx_tready`` does. A transit frame whose first beat was taken
at ``mac_rx`` up to four cycles before the start can still go after the packet. Outside a protected window condition 3 amounts to *B* + 12 <= 64. The 16 ns cover the time from the decision
to the start of the packet, and the 12 beats cover the transit that can arrive from the start to the
end of the packet's gap (see *Peony-CFW plan*). Outside protected windows a local packet is therefore
at most 52 beats (208 bytes). Larger packets go out in protected
windows, which the schedule of the chain keeps free of transit.

A head whose deadline has passed by more than ``HEAD_LIMIT`` ns is discarded, its lines and descriptor
are freed, and it is counted in ``HEAD_EXPIRED``. An expired head is never sent.

When a descriptor is written for a queue whose head is empty, that packet becomes the head in the same
cycle as it would have by a refill. An uplink write and a local read to the same bank in one cycle: the
write goes first, and the read follows within two cycles.

Gates
-----

The gate control list has ``GCL_LENGTH`` entries (1 to 8). Entry *e* holds an interval
``GCL_INTERVAL[e]`` and a 17-bit mask ``GCL_MASK[e]``: bit *q* opens the gate of queue *q*, and bit 16
marks a protected window. Transit is never gated.

While ``CONTROL.GATE_ENABLE`` is low, every queue's gate is open at all times and there is no
protected window. When it is set, the schedule runs in cycles of ``GCL_CYCLE`` that start at
``GCL_BASE`` + *n* × ``GCL_CYCLE`` for *n* ≥ 0, so a base in the future starts the first cycle at
``GCL_BASE``. The first cycle is the first such start that is not in the past.
Until it starts every gate is closed. Within a cycle, entry 0 starts with the cycle and each entry
starts when the one before it ends. The last entry lasts to the end of the cycle, and an entry that
would pass the end of the cycle is cut there.

The times in the eligibility rule count only to the end of the current cycle: a packet that would
cross a cycle boundary waits for the next cycle, even if its gate stays open. A gate counts as open
only up to the next entry that clears its bit, even one of zero interval. The schedule is derived
again from the time of day after every step of ``tod`` (any change other than a rise of 1 to 16 ns in
one cycle), so it stays aligned to the time of day however long the radio runs. After a step every
gate is closed until the next cycle start that is not in the past, as when ``GATE_ENABLE`` is set. A
change of
the list while ``GATE_ENABLE`` is set takes effect at an order that is free. Change the list with the
gates disabled.

Local downlink
--------------

A frame that the table sends local is packed into 16-byte beats on ``local_dl``, whole, FCS
included. ``tuser[5:0]`` gives the index of the entry on every beat, ``tuser[6]`` marks a bad FCS on
the last beat.

At line rate a slice fills a downlink beat every six cycles, and the top's downlink port carries one
beat a cycle for all six slices. Each slice holds 16 beats. Starting from empty buffers, the framer may
therefore hold ``local_dl_tready`` low for up to 90 cycles without loss while all six ports receive
local frames at line rate. The buffers then drain only in the gaps between frames, so the next stall
must wait until they are empty again. A frame that overflows a slice's buffer is ended with
``tlast`` and ``tuser[7]`` set on the next beat that fits, the rest of it is dropped, and it is counted
in ``DL_TRUNCATED``. The data of that last beat is not defined, and its ``tuser[6]`` is zero. One beat of the buffer is kept for that end, so a frame whose first beat finds the
buffer full cannot start: it is dropped whole, never appears on ``local_dl``, and is counted in
``DL_TRUNCATED`` but not in ``DL_FRAMES``. A frame that arrives after the buffer has room again is not
affected.

Memory BIST
-----------

BIST is controlled through the TAP (see *JTAG*). While the BIST command's run bit is set, every slice
holds its data path in reset, so its ports refuse transfers and ``mac_tx`` is idle, and its SRAMs are
driven by its BIST engine. A start runs March C- (10 operations per word, solid backgrounds of all zeros
and all ones) on all five SRAMs of every slice at once. ``bist_done`` rises within 3,000 ``core_clk``
cycles of the start. The queues
hold no packets after a BIST. Configuration registers and counters are kept.

Register access
---------------

APB and the ring
~~~~~~~~~~~~~~~~

The APB port is a 32-bit target on ``ring_clk``. ``ring_paddr[15:13]`` selects the node: 0 to 5 are the
slices, 6 is the top. ``ring_paddr[12:2]`` is the word address, and ``ring_paddr[1:0]`` is ignored. An
access to node 7 ends at once with ``ring_pslverr``. Each access takes at least 16 ``ring_clk``
cycles. An access to a node whose core domain is in reset ends with ``ring_pslverr``. An access that
gets no answer within 1,024 ``ring_clk`` cycles ends with ``ring_pslverr`` and ``ring_prdata`` zero.
A request that reaches a node still busy with an earlier access is not taken, and times out as well.
Reads of unmapped addresses return zero, and writes to them are ignored, without an error.

The controller sends each access as a packet around the ring: controller, slice 0 to slice 5, back to
the controller. Flits are 16 bits, sent on consecutive cycles, with ``last`` on the final one:

.. list-table::
   :header-rows: 1

   * - Packet
     - Flit 0
     - Then
   * - read request
     - ``{0, 0, node[2:0], tag[3:0], 7'b0}``
     - ``{3'b0, address[12:0]}`` (last)
   * - write request
     - ``{0, 1, node[2:0], tag[3:0], 7'b0}``
     - ``{3'b0, address[12:0]}``, ``wdata[31:16]``, ``wdata[15:0]`` (last)
   * - read response
     - ``{1, 0, node[2:0], tag[3:0], error, 6'b0}``
     - ``rdata[31:16]``, ``rdata[15:0]`` (last)
   * - write response
     - ``{1, 1, node[2:0], tag[3:0], error, 6'b0}`` (last)
     -

Flit 0's bit 15 is first in the table. A node takes a request with its own node number off the
ring and sends its response downstream. It forwards every other packet unchanged, one cycle later, and
holds its response until no packet is passing. The tag is a sequence number that the controller
advances with each access. The controller discards a response whose tag is not that of the access in
progress, so a response that arrives after its time-out is never taken as the answer to a later access.

The node learns from a synchronized copy of its core reset whether its registers are in reset. While
they are, it answers every request at once with the error bit set. A core reset cancels a request that
is waiting for the core domain, and the node answers it with an error.

Slice registers
~~~~~~~~~~~~~~~

All registers are 32 bits and on ``core_clk``. Fields not listed read as zero. RW: read and write.
RO: read only. Counters count events, wrap at 2^32 and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4346_0n01
     - Bits 31 to 16: 0x4346. Bits 10 to 8: ``slice_id`` (*n*). Bits 7 to 0: version 1.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0: ``GATE_ENABLE``.
   * - 0x008
     - ``STATUS``
     - RO
     -
     - Bit 0: data path in reset or in BIST. Bit 1: schedule running. Bits 6 to 4: current list entry,
       zero while bit 1 is clear.
   * - 0x00C
     - ``HEAD_LIMIT``
     - RW
     - 1,000,000
     - Bits 29 to 0: age in ns past its deadline at which a head is discarded.
   * - 0x040
     - ``RX_FRAMES``
     - RO
     - 0
     - Frames received on ``mac_rx`` (fragments excluded).
   * - 0x044
     - ``RX_FCS_ERRORS``
     - RO
     - 0
     - Frames received with a bad FCS.
   * - 0x048
     - ``RX_FRAGMENTS``
     - RO
     - 0
     - Partial frames discarded after a reset.
   * - 0x04C
     - ``TRANSIT_FRAMES``
     - RO
     - 0
     - Transit frames completed on ``mac_tx`` (cut frames included).
   * - 0x050
     - ``TRANSIT_DROPS``
     - RO
     - 0
     - Transit frames dropped whole.
   * - 0x054
     - ``TRANSIT_CUTS``
     - RO
     - 0
     - Transit frames cut.
   * - 0x058
     - ``DISCARDS``
     - RO
     - 0
     - Frames dropped by a discard action.
   * - 0x05C
     - ``DL_FRAMES``
     - RO
     - 0
     - Frames sent on ``local_dl`` (truncated ones included).
   * - 0x060
     - ``DL_TRUNCATED``
     - RO
     - 0
     - Frames truncated on ``local_dl``.
   * - 0x064
     - ``UL_PACKETS``
     - RO
     - 0
     - Packets queued.
   * - 0x068
     - ``UL_DROPS``
     - RO
     - 0
     - Packets dropped for lack of lines or descriptors.
   * - 0x06C
     - ``UL_FRAGMENTS``
     - RO
     - 0
     - Partial packets discarded after a reset.
   * - 0x070
     - ``UL_SENT``
     - RO
     - 0
     - Local packets completed on ``mac_tx``.
   * - 0x074
     - ``HEAD_EXPIRED``
     - RO
     - 0
     - Heads discarded past ``HEAD_LIMIT``.
   * - 0x078
     - ``PTP_UPDATES``
     - RO
     - 0
     - PTP event frames sent whole with an updated correction. A cut frame is not counted.
   * - 0x100 + 8\ *i*
     - ``MATCH_KEY[i]``
     - RW
     - 0
     - Bits 16 to 0: key. *i* is 0 to ``MATCH_ENTRIES`` - 1.
   * - 0x104 + 8\ *i*
     - ``MATCH_MASK[i]``
     - RW
     - 0
     - Bits 16 to 0: mask (1 compares the bit). Bits 25 and 24: action. Bit 31: enable.
   * - 0x400 + 8\ *q*
     - ``QUEUE_LINES[q]``
     - RW
     - base 64\ *q*, count 64
     - Bits 9 to 0: first line. Bits 26 to 16: number of lines, 1 to 1,024.
   * - 0x404 + 8\ *q*
     - ``QUEUE_DESCS[q]``
     - RW
     - base 8\ *q*, count 8
     - Bits 6 to 0: first descriptor. Bits 23 to 16: number of descriptors, 1 to 128.
   * - 0x480 + 4\ *q*
     - ``QUEUE_STATUS[q]``
     - RO
     - 0
     - Bits 10 to 0: lines in use. Bits 23 to 16: descriptors in use. Bit 31: head valid.
   * - 0x500 + 8\ *e*
     - ``GCL_INTERVAL[e]``
     - RW
     - 0
     - Interval of entry *e* in ns.
   * - 0x504 + 8\ *e*
     - ``GCL_MASK[e]``
     - RW
     - 0
     - Bits 15 to 0: gates of queues 15 to 0. Bit 16: protected window.
   * - 0x580
     - ``GCL_CYCLE``
     - RW
     - 0
     - Cycle time in ns.
   * - 0x584
     - ``GCL_LENGTH``
     - RW
     - 1
     - Bits 3 to 0: entries in use, 1 to 8.
   * - 0x588
     - ``GCL_BASE_LO``
     - RW
     - 0
     - Base time, bits 31 to 0.
   * - 0x58C
     - ``GCL_BASE_HI``
     - RW
     - 0
     - Base time, bits 63 to 32.

Regions of different queues must not overlap, and a region must not pass the end of the store (line
1,023 or descriptor 127). Change a queue's regions only while it is empty. The effect of breaking
either rule is not defined.

Top registers (node 6)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4346_0601
     - As a slice, node 6.
   * - 0x004
     - ``TOD_INCREMENT``
     - RW
     - 55,924
     - Time added each ``core_clk`` cycle, in units of 2^-16 ns (0.853333 ns).
   * - 0x008
     - ``TOD_SET_LO``
     - RW
     - 0
     - Time to set, bits 31 to 0.
   * - 0x00C
     - ``TOD_SET_HI``
     - RW
     - 0
     - Time to set, bits 63 to 32.
   * - 0x010
     - ``TOD_ADJUST``
     - RW
     - 0
     - Signed step in ns.
   * - 0x014
     - ``TOD_COMMAND``
     - W
     -
     - Bit 0: set the time of day to ``TOD_SET``. Bit 1: add ``TOD_ADJUST``. Bit 2: capture the time
       of day into ``TOD_READ``. Reads as zero. The bits may be combined: set takes precedence over
       adjust, and a capture in the same write takes the time of day from before either.
   * - 0x018
     - ``TOD_READ_LO``
     - RO
     - 0
     - Captured time, bits 31 to 0.
   * - 0x01C
     - ``TOD_READ_HI``
     - RO
     - 0
     - Captured time, bits 63 to 32.
   * - 0x020
     - ``UL_MISROUTED``
     - RO
     - 0
     - Uplink beats addressed to slice 6 or 7, discarded.

The time of day and the timebase reach every slice through the same number of register stages, and
the top compensates that latency, so ``tod`` at a slice equals the top's time of day. The time of day
counts 64 bits of whole nanoseconds and does not wrap in the life of the radio.

Top uplink and downlink
-----------------------

The top registers ``local_ul`` at the south centre and passes each beat to the slice that ``tdest[6:4]``
names, in order. Beats of packets for different slices may interleave. The beats of packets for one
slice must not interleave. A beat for a slice that is not ready waits, and holds back the beats behind it. A
beat addressed to slice 6 or 7 is taken and discarded.

The top merges the six ``local_dl`` streams beat by beat, round robin over the slices that have a beat,
and advances only on a handshake. Beats of different slices interleave, and ``local_dl_tdest`` names
the slice of each beat.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset loads IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits: 0x1CF0_0001 (read only).
   * - ``MBIST``
     - 0b1000
     - 32 bits. Capture-DR loads ``{done, running, fail[29:0]}``, where ``fail[5n + k]`` is SRAM *k*
       of slice *n* and ``done`` is the AND of the slices' ``bist_done``. Update-DR writes the
       command: bit 0 is run, and bit 1 set with bit 0 starts a BIST.
   * - ``BYPASS``
     - 0b1111, and every other code
     - 1 bit.

``running`` is high from a start until ``done``. The status crosses from ``core_clk`` to ``tck`` through
two-stage synchronizers, so read it at least two ``tck`` cycles after it changes. After the Update-DR
that starts a BIST, spend at least two ``tck`` cycles in Run-Test/Idle before the next Capture-DR.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST
   * - functional
     - 0
     - 0
     - off
   * - scan shift
     - 1
     - 1
     - off
   * - scan capture
     - 1
     - 0
     - off
   * - memory BIST
     - 0
     - 0
     - on

In ``test_mode`` each SRAM wrapper returns its registered write data in place of the SRAM's read data,
and clock gates pass the clock while ``scan_en`` is high.
