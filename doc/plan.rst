Peony-CFW plan
==============

Peony-CFW is built as six copies of one hardened partition, the slice (``cfw_slice``), and a shared
top (``cfw_top``), in ASAP7 at 1.171875 GHz. What the ports and registers do is given in
*Peony-CFW interface*. This document gives the structure: units, pipelines, memories, clocks, modes,
floorplan and power, with the sizes and margins derived from them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Levels
   * - ``core_clk``
     - 0.853333 ns
     - 25.6 ps
     - 8 ps
     - both
   * - ``ring_clk``
     - 4.0 ns
     - 120 ps
     - 8 ps
     - both
   * - ``tck``
     - 10.0 ns
     - 300 ps
     - 8 ps
     - top

The clocks are asynchronous in every mode but scan shift, where the tester drives all three in phase
at 100 MHz. There are no clock muxes or dividers.

Each level synchronizes ``core_rst_n`` and ``ring_rst_n`` in its own domain (``cfw_reset_sync``, two
stages with asynchronous assertion, off the scan chains). Every other register of those domains takes
a synchronous reset from the synchronizer's output. In ``test_mode`` the synchronizer is bypassed. The
slice's data path is reset by ``path_reset``, which is the core reset or ``bist_run``. The
configuration registers and counters take the core reset alone, so they survive a BIST.

Top clock trees
~~~~~~~~~~~~~~~

The top builds its own clock trees around the flow's tree builder. Each clock port reaches the six
slices' clock pins through a branch of its own: a root at the middle of the six pins, a buffer for
each half with a repeater halfway to it, and a leaf under each pin. Each sample stage column is
clocked from a tap at its middle, which the port feeds through a repeater every 50 um along the
south strip and up the column. Below the tap the column's registers are halved by height down to 33
registers a buffer, so every register of a column stands as many buffers and as much wire from the
tap. The builder makes the rest, clock gates included, from the port.

A slice's register is clocked at its pin's arrival plus the slice's own latency. The top takes that
latency from the shortest clock tree path in the slice's views (``min_clock_tree_path`` of
``core_clk`` and ``ring_clk``), because the slice's port registers stand at the short end of its
tree: in the routed slice of the first pass they are clocked 40 to 50 ps after the views' shortest
path at both corners, and 110 ps (FF) before the middle of the views' range. Delay buffers at the
root of whichever side is early then balance the two at FF.

On a tap of the builder's tree, a column reached its registers over long wires, whose delay stays
the same at FF while the cells speed up, and the builder balanced the strip's registers against
them with chains of buffers. The columns stood early at SS and late at FF against the other flops,
and ``u_sample_in`` set the port registers' spread at FF (run top-12). Two taps for each column
brought the port registers within their limit, but hold repair then filled its cap (runs top-17 and
top-18). Through repeaters of the builder's own LVT buffer, a column's delay follows the corners as
the rest of the tree does: ``u_sample_in`` stands 13.5 ps early at SS and 8.0 ps late at FF, and the
port registers 26.7 ps (SS) and 18.6 ps (FF) from their mean (run top-25). The feed to the outer columns crosses half the die, so the builder's tree
and the slices' branches are first delayed at the port until the other core clock flops meet the
latest column. Delay buffers ahead of each tap then bring every column onto their mean, taken over
both corners.

.. list-table::
   :header-rows: 1

   * - Target, after the clock tree
     - Limit
   * - slices' port registers (pin arrival and the views' shortest path) against the mean of the
       top's flops, each clock, at FF
     - 10 ps
   * - the top's port registers (the ``sample_in`` and ``sample_out`` stages, the ``local_ul`` input
       stage and the ``local_dl`` output stage) from their mean, at every corner
     - 5% of the period, 42.7 ps
   * - each sample stage from the mean of all four, at every corner
     - 42.7 ps
   * - the six slices' clock pins, from each other
     - 30 ps

The flow reports these spreads after the tree and again after its repair, with the slice-facing
flops (those that start or end a path at a slice pin) beside them.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cfw_rx_parse``
     - ``mac_rx`` port register, frame tracking and fragment discard, header parse and key, ingress
       timestamp, FCS check.
   * - ``cfw_match``
     - Masked table of ``MATCH_ENTRIES`` entries. Stage 1 forms the hit vector, stage 2 selects the
       lowest index.
   * - ``cfw_transit_fifo``
     - 64 beats, per-frame release once the decision is known, drop by rewind before start, cut after.
   * - ``cfw_local_dl``
     - Packs local frames from 32 to 128 bits into a 16-beat FIFO, truncates on overflow, drives the
       ``local_dl`` port register.
   * - ``cfw_gate``
     - Gate control list against the time of day: open gates, protected window, and the time left of
       each.
   * - ``cfw_merge``
     - Chooses transit or the picked local packet, only between frames.
   * - ``cfw_egress``
     - PTP correction update, FCS regeneration, ``mac_tx`` port register.
   * - ``cfw_local_ul``
     - ``local_ul`` port register and slice filter, 16-byte line writes, descriptor write at ``tlast``.
   * - ``cfw_queue_mgr``
     - Line and descriptor pointers of 16 queues, head cache, refill, expiry.
   * - ``cfw_edf_pick``
     - Eligibility and earliest-deadline pick over 16 heads, a four-level tree, one level a cycle.
   * - ``cfw_local_read``
     - Reads the picked packet's lines from the four banks, bank output registers, four-bank mux, 128
       to 32 bits, two lines of prefetch.
   * - ``cfw_mbist``
     - March C- engine for the five SRAMs.
   * - ``cfw_ring_node``
     - Ring node on ``ring_clk`` and the request handshake into the core domain.
   * - ``cfw_regs``
     - Configuration registers, status and counters on ``core_clk``.

The wrappers are ``cfw_sram_256x128`` and ``cfw_sram_128x64`` (BIST mux, test bypass),
``cfw_clock_gate`` (ICG, test enable from ``scan_en``), ``cfw_sync`` and ``cfw_reset_sync``.

Unit interfaces
~~~~~~~~~~~~~~~

The units meet in ``cfw_slice`` through these signals, all on ``core_clk`` unless stated. ``N`` is
``MATCH_ENTRIES``. Buses of several entries are packed with entry 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``core_reset``, ``path_reset``
     - 1
     - slice
     - all core units
     - Synchronous resets, active high. ``path_reset`` is registered.
   * - ``scan_en``
     - 1
     - slice port
     - units with clock gates
     - Test enable of every ``cfw_clock_gate``.
   * - ``ring_reset``
     - 1
     - slice
     - ``cfw_ring_node``
     - Synchronous ring reset, active high.
   * - ``cfg_match_key``, ``cfg_match_mask``
     - 17N
     - ``cfw_regs``
     - ``cfw_match``
     - Entry keys and masks.
   * - ``cfg_match_action``
     - 2N
     - ``cfw_regs``
     - ``cfw_match``
     - Entry actions.
   * - ``cfg_match_enable``
     - N
     - ``cfw_regs``
     - ``cfw_match``
     - Entry enables.
   * - ``cfg_gate_enable``
     - 1
     - ``cfw_regs``
     - ``cfw_gate``
     - ``CONTROL.GATE_ENABLE``.
   * - ``cfg_gcl_interval``
     - 8 x 32
     - ``cfw_regs``
     - ``cfw_gate``
     - Entry intervals.
   * - ``cfg_gcl_mask``
     - 8 x 17
     - ``cfw_regs``
     - ``cfw_gate``
     - Entry masks.
   * - ``cfg_gcl_cycle``, ``cfg_gcl_length``, ``cfg_gcl_base``
     - 32, 4, 64
     - ``cfw_regs``
     - ``cfw_gate``
     - Cycle time, entries in use, base time.
   * - ``cfg_queue_line_base``, ``cfg_queue_line_count``
     - 16 x 10, 16 x 11
     - ``cfw_regs``
     - ``cfw_queue_mgr``, ``cfw_local_ul``
     - Line regions.
   * - ``cfg_queue_desc_base``, ``cfg_queue_desc_count``
     - 16 x 7, 16 x 8
     - ``cfw_regs``
     - ``cfw_queue_mgr``, ``cfw_local_ul``
     - Descriptor regions.
   * - ``cfg_head_limit``
     - 30
     - ``cfw_regs``
     - ``cfw_queue_mgr``
     - ``HEAD_LIMIT``.
   * - ``gate_open``
     - 16
     - ``cfw_gate``
     - ``cfw_edf_pick``
     - Queue gates open now.
   * - ``gate_left``
     - 16 x 20
     - ``cfw_gate``
     - ``cfw_edf_pick``
     - Time in ns until each queue's gate closes or the cycle ends, saturating at 2^20 - 1.
   * - ``prot_open``, ``prot_left``
     - 1, 20
     - ``cfw_gate``
     - ``cfw_edf_pick``
     - Protected window open now, and its time left as ``gate_left``.
   * - ``transit_busy``
     - 1
     - ``cfw_transit_fifo``
     - ``cfw_merge``
     - A frame that is transit or not yet decided is in progress at ``mac_rx`` or waits in the FIFO.
   * - ``egress_empty``
     - 1
     - ``cfw_egress``
     - ``cfw_merge``
     - No beat in the PTP, FCS, output or skid register.
   * - ``pick_valid``
     - 1
     - ``cfw_edf_pick``, ``cfw_local_read``
     - ``cfw_merge``
     - The picked head is eligible and its first beats are ready.
   * - ``local_start``
     - 1
     - ``cfw_merge``
     - ``cfw_queue_mgr``, ``cfw_local_read``
     - One-cycle pulse: the merge takes the packet that ``pick_valid`` offers in this cycle.
   * - ``local_tdata``, ``local_tkeep``, ``local_tlast``, ``local_tvalid``, ``local_tready``
     - 32, 4, 1, 1, 1
     - ``cfw_local_read``
     - ``cfw_merge``
     - The started local packet as 32-bit beats.
   * - ``ev_*``
     - 1
     - each unit
     - ``cfw_regs``
     - One-cycle event pulses, one for each counter.
   * - ``sts_queue_lines``, ``sts_queue_descs``, ``sts_queue_head``
     - 16 x 11, 16 x 8, 16
     - ``cfw_queue_mgr``
     - ``cfw_regs``
     - ``QUEUE_STATUS`` fields.
   * - ``sts_gate_running``, ``sts_gate_entry``
     - 1, 3
     - ``cfw_gate``
     - ``cfw_regs``
     - ``STATUS`` fields.

The counter events are ``ev_rx_frame``, ``ev_rx_fcs_error``, ``ev_rx_fragment``, ``ev_transit_frame``,
``ev_transit_drop``, ``ev_transit_cut``, ``ev_discard``, ``ev_dl_frame``, ``ev_dl_truncated`` and
``ev_ptp_update`` from the transit units, ``ev_ul_sent`` from ``cfw_merge``, and ``ev_ul_packet``,
``ev_ul_drop``, ``ev_ul_fragment`` and ``ev_head_expired`` from the local units.

The counters of ``cfw_regs`` keep a 5-bit low part each, and a loop adds their carries to the upper
parts through one shared incrementer, visiting one counter a cycle. A read adds a pending carry, so
it always returns the exact count. The loop comes round in at most 15 cycles plus one for each
register access, and a low part cannot wrap twice in that time, because the ring node issues an access
at most every few ``ring_clk`` cycles.

The wrappers have these ports:

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``cfw_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``cfw_sync``
     - parameter ``WIDTH``; ``clk``, ``reset``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``: two stages, reset
       to zero
   * - ``cfw_reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``reset``: ``reset`` is active high, asserted at once and
       released after two rising edges of ``clk``
   * - ``cfw_sram_256x128``
     - ``clk``, ``test_mode``, ``bist_select``, functional ``enable``, ``write``, ``address[7:0]``,
       ``write_data[127:0]``, ``read_data[127:0]`` (valid the cycle after a read), and BIST
       ``bist_enable``, ``bist_write``, ``bist_address[7:0]``, ``bist_write_data[127:0]``
   * - ``cfw_sram_128x64``
     - as ``cfw_sram_256x128`` with 7 address and 64 data bits

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cfw_ul_bus``
     - ``local_ul`` input stage at the south centre, a port stage beside each slice, and a branch
       stage on each side for the two outer slices. Slices 2 and 3 take their beats from the input
       stage.
   * - ``cfw_dl_bus``
     - A port stage beside each slice and a second stage for slices 0 and 5, then the round-robin
       merge and the ``local_dl`` output stage at the south centre.
   * - ``cfw_skid_buffer``
     - The stream stage of both buses: two entries written in turn, each behind its own clock gate,
       with registered valid and ready. It takes a beat every cycle and holds two.
   * - ``cfw_sample_stage``
     - Inverting register stage. Four carry the sample bus (west margin, channels 2 and 4, east
       margin), and eight carry the time of day and timebase (one for each half of the die, one
       beside each slice).
   * - ``cfw_tod``
     - Time of day in three segments a cycle apart, set and adjust with the four cycles of
       distribution compensated, the free-running timebase, and the capture for ``TOD_READ``.
   * - ``cfw_top_regs``
     - Registers of node 6.
   * - ``cfw_ring_ctrl``
     - APB target, ring master with its time-out, and the ``cfw_ring_node`` of node 6.
   * - ``cfw_tap``, ``cfw_mbist_ctrl``
     - TAP, and the BIST command and status across the ``tck`` to ``core_clk`` crossing.

The library's flops have only an inverted output. The sample stages therefore pass their data
inverted, in pairs that cancel, and the top registers hold their bits inverted as the slice registers
do, so neither needs an inverter behind its flops.

The buses run along the south strip, and their stages are spaced by distance. The sample bus shows
that a core cycle carries a register-to-register path across about 240 um, the distance between
its stages. A bus hop also passes the steering of the uplink or the merge of the downlink, so every
hop is kept shorter:

.. list-table::
   :header-rows: 1

   * - Bus
     - Hop
     - Length
   * - uplink
     - input stage to the port stage of slice 2 or 3
     - 60 um
   * - uplink
     - input stage to a branch stage, and on to the outer port stage
     - 180 um, then 118 um
   * - downlink
     - port stage of slice 1, 2, 3 or 4 to the output stage
     - up to 211 um
   * - downlink
     - port stage of slice 0 or 5 to its second stage, and on to the output stage
     - up to 165 um each

The lengths run from the middle of a slice's bus pins to the middle of the die. Every stage holds
two beats, which adds to the slices' downlink buffers, so the stall derived in *Downlink stall*
still holds.

The synthesis of the top, with the slices as black boxes, gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``cfw_ul_bus``, 9 stages
     - 5,588
   * - ``cfw_dl_bus``, 9 stages
     - 5,658
   * - ``cfw_tod``
     - 3,195
   * - sample bus, 4 stages
     - 1,056
   * - ``cfw_ring_ctrl`` with its node
     - 1,817
   * - ``cfw_mbist_ctrl``
     - 789
   * - ``cfw_top_regs``
     - 639
   * - ``cfw_tap``
     - 266
   * - ring links and reset synchronizers
     - 300
   * - top
     - 19,308, of which 1,326 are buffers and ties

Transit latency
---------------

The transit path is counted from the cycle in which the first beat is taken at ``mac_rx`` (cycle 0)
to the cycle in which it is first valid at ``mac_tx``. The MAC presents two beats in three cycles, so
beat 5, which completes the key behind a VLAN tag, arrives in cycle 7 or 8 depending on the phase of
the frame's first beat. The worst phase gives:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - First beat taken at ``mac_rx``.
   * - 8
     - Beat 5 taken (cycle 7 in the other phase).
   * - 9
     - Beat 5 in the port register. The key enters the match's first stage, and the hit vector is
       registered.
   * - 10
     - Second match stage: lowest-index select, decision registered.
   * - 11
     - The FIFO releases the frame in the same cycle, and the merge register takes its first beat.
   * - 12
     - Egress PTP stage.
   * - 13
     - Egress FCS stage, which looks one beat ahead for the lanes that carry the FCS.
   * - 14
     - Port stage: the ``mac_tx`` output register is loaded.
   * - 15
     - ``mac_tx_tvalid`` with the first beat.

This is 15 cycles against the limit of 16, and 14 in the other phase, so no stage can be added to the
path. The beats reach the FIFO two stages after the port register, which costs no latency because the
first beat is in the FIFO long before the decision. The slice bench's latency run measures every frame
type in both phases.

Slice floorplan
---------------

The slice's outline is fixed at 109.296 by 330.480 um (36,120 um2), the size that the frozen RTL
gave at 53% utilization of cells, taps and SRAMs, and the specification holds the die area to at
most 36,200 um2. The cell area counts every plain flop as the scan flop that replaces it. Six
slices in a row, with 8.2 um channels, 12.1 um margins west and east, a 30.2 um strip in the south
(see *Top floorplan*) and 4.3 um in the north, make the die 721.0 by 365.0 um (263,200 um2),
within the specification's 265,000 um2. Rows stop 1.08 um short of the north and south edges.

Three bands stack from south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Holds
     - Height
   * - south
     - the registers at the ports of the top's buses (local traffic, time of day, BIST, ring)
     - their area at 53% over the width, at least 4.32 um
   * - columns
     - the four 256x128 SRAMs in two columns of two, flush with the west edge (mirrored, pins east)
       and the east edge (pins west), the 128x64 SRAM at the south end of the east column, and
       the central strip between them
     - the rest of the height, at least the taller column and its keep-outs
   * - north
     - ``cfw_rx_parse``, ``cfw_match``, ``cfw_merge``, ``cfw_egress``, ``cfw_edf_pick`` and
       ``cfw_gate``, under the MAC pins
     - their area at 53% over the width

Heights are rounded to 2.16 um and widths to 0.432 um, so that rows, M4 tracks at the SRAM pins and
M5 tracks at the slice pins stay on their grids at both levels.

The synthesis of the RTL with the time inputs registered at the port and 24 match entries gives,
with the first pass's 25.9 um strip:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 80,869
   * - registers
     - 17,083
   * - cell area with scan flops
     - 12,872 um2
   * - SRAM area
     - 5,979 um2
   * - north band units
     - 3,645 um2
   * - south band registers and their gates
     - 253 um2
   * - outline
     - 109.296 by 330.480 um
   * - bands, south to north
     - 6.48, 257.04 and 64.80 um
   * - top die
     - 721.0 by 360.7 um

The first estimate of 27,000 cells a slice was low by a factor of three. The registers are most
of the difference (17,083 against about 6,000 planned), in the transit FIFO, the downlink buffer,
the queue state and head cache, and the configuration registers, and the logic around them grew
with them. The corrected size is about 81,000 cells a slice after synthesis. By unit, counted on the
floorplan database of the first pass (the frozen RTL with 24 match entries):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_local_ul``
     - 11,764
     - 1,357
   * - ``u_queue_mgr``
     - 11,271
     - 2,245
   * - ``u_gate``
     - 8,479
     - 787
   * - ``u_transit_fifo``
     - 7,683
     - 3,335
   * - ``u_egress``
     - 7,610
     - 647
   * - ``u_local_dl``
     - 6,348
     - 2,912
   * - ``u_regs``
     - 5,969
     - 2,739
   * - ``u_edf_pick``
     - 5,284
     - 249
   * - ``u_local_read``
     - 5,191
     - 1,056
   * - ``u_rx_parse``
     - 5,188
     - 538
   * - SRAM wrappers, four 256x128 and one 128x64
     - 3,331
     - 581
   * - ``u_ring_node``
     - 1,256
     - 274
   * - ``u_match``
     - 1,062
     - 82
   * - ``u_mbist``
     - 1,015
     - 111
   * - ``u_merge``
     - 372
     - 51
   * - slice level and reset synchronizers
     - 284
     - 119
   * - slice
     - 82,107
     - 17,083

Synthesis counts 81,242 cells. The floorplan adds the difference, since it gives tie loads their own
tie cells (910 in place of 11).

Each SRAM keeps 2.16 um of row-free space beside it and 1.08 um above and below. The SRAMs of a
column stand 0.24 um apart, which holds no row, so no row narrower than 14 um lies beside a macro
and every row has a tap within the kit's distance.

The pins stand on M5 tracks, at least two tracks apart and clear of the M5 straps. The MAC ports
take the middle 70% of the north edge, receive to the west and transmit to the east. The south
edge holds, west to east: the ring links, ``ring_clk`` and ``ring_rst_n``, the scan ports,
``scan_en`` and ``test_mode``, ``slice_id``, the BIST ports, ``core_rst_n`` and ``core_clk``,
``tod``, ``timebase``, then ``local_ul`` and ``local_dl``.

The grid has M1 and M2 rails under the rows and M5 straps 0.12 um wide at a 5.4 um pitch, which
are the slice's supply pins. The straps cross the SRAMs and join their M4 supply pins. Slice
signals use M2 to M5.

The pictures show the slice placed on the fixed RTL with its chains stitched (run ``place-07``,
``make BUILD=build/flow2 doc/slice_placed.png``) and the GDS of run ``final-09``, drt-12's route of
the mended RTL after the repair stage's useful skew, sizing and scan sessions and its touch-up
(eco-12) (``make doc/slice_layout.png``).

.. image:: slice_placed.png
   :width: 45%

.. image:: slice_layout.png
   :width: 45%

Top floorplan
-------------

The six slices stand in one row over the south strip, with 8.2 um channels between them, 12.1 um
margins for the sample stages west and east, and 4.3 um under the MAC pins in the north. The strip
holds the buses' stages, the time of day, the ring controller, the TAP and the BIST controller. Its
cells fill only a fifth of it, but every wire between them runs along it, so its height is set by
the wires that cross it.

You can measure the strip on any placed top with ``make top-strip``. It counts each horizontal
layer's tracks across the strip, the share of their length that the supply straps and their via
stacks leave free, and what remains at the global router's 25% derate, and it counts the nets
whose pins all lie in the strip across a cut at the middle of every slice and channel. The busiest
cut, between slices 3 and 4 beside the downlink merge, is crossed by 945 to 975 such nets (the
downlink heads of slices 3 to 5, the uplink input and branch stages, the time of day). M2 is mostly
taken by the cells' own pins, about four a square micron, so the long wires need M4 and M6, or M7
and M6 over the slices.

.. list-table::
   :header-rows: 1

   * - Layer
     - Free length
     - Tracks at 25%, 25.9 um strip
     - Tracks at 25%, 30.2 um strip
   * - M2
     - 87%
     - 436
     - 508
   * - M4
     - 99%
     - 402
     - 469
   * - M6
     - 99%
     - 302
     - 353
   * - M4 and M6
     -
     - 704
     - 822

At 25.9 um the global router still had 146 tiles over in the strip after 15 extra iterations at
25%, and the first pass, routed at lower derates, left 4,128 of its 4,133 router violations there.
At 30.2 um it finishes without overflow after 6 extra iterations. The strip is therefore 30.24 um
high (``TOP_SOUTH``), 4.32 um more than first planned. With the first pass's slice the die is 721.0
by 365.0 um, and with the slice's outline derived afresh for the taller strip at most 726.2 by
362.9 um (263,521 um2). A 32.4 um strip routes as well but can take the die over 265,000 um2 once
the slice is derived again.

Under the slices the top keeps one pair of M5 straps in two, 10.8 um apart, and takes out the
others with their via stacks, which land on M3 and M4 beside every rail where the buses cross. The
kept straps are 0.312 um wide, and each reaches the VSS rail on the strip's top edge, which pdngen
leaves without a stack under the slices' halo. The top's stacks from M5 to M8 keep to 7 rows of
cuts, so that each cuts 12 of the strip's M6 tracks rather than 25. Section *Supply and IR drop*
gives the drop that this grid holds.

No rows stand above the slices, where the MAC ports are. Repair puts the hold buffers of an input
at its port, so the flow moves those of the MAC inputs beside the cells they feed, the ports' input
buffers in the channels and margins, before it legalises (run top-15).

The pictures show the top placed on the slice's early views in the first pass (run ``top-06``,
``make doc/top_placed.png``), with the 25.9 um strip, and the GDS of run ``top-31`` with final-05's
slice six times (``make doc/top_layout.png``).

.. image:: top_placed.png
   :width: 90%

.. image:: top_layout.png
   :width: 90%

Slice port budgets
------------------

The slice is timed on its own, so its constraints must give every port the part of the period
that the logic outside the slice uses. Each budget below is an input or output delay counted from
the mean clock arrival at the slice's registers. The ports are driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF, as at the chip's ports, and hold is checked against a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``mac_rx_*``, ``mac_tx_*``
     - ``core_clk``
     - 360 ps
     - 360 ps
   * - ``local_ul_*``, ``local_dl_*``, ``tod``, ``timebase``, ``bist_*``
     - ``core_clk``
     - 426.7 ps
     - 426.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_en`` in scan shift
     - all clocks at 10 ns
     - 5,000 ps
     -
   * - ``scan_in``, ``scan_out`` in scan shift
     - all clocks at 10 ns
     - 7,500 ps
     - 2,500 ps
   * - ``scan_in``, ``scan_out`` in the other modes (``scan_out`` has no setup check there)
     - ``core_clk``
     - 426.7 ps
     - 426.7 ps

The MAC ports of a slice meet the chip's MAC pins with no register between them, so their budget is
the chip's 340 ps plus the top's part of the path: the input buffer at the pin and the few microns of
wire from the north edge of the die to the slice's north edge. At the slow corner that is about
20 ps, which gives 360 ps in both directions and leaves the slice 467 ps of the 827.7 ps that remain
after the setup uncertainty.

Every other slice port is registered on both sides of the boundary, by a register of the slice's
south band and one of the top's south strip. Such a path has the period less the uncertainty,
827.7 ps at ``core_clk``. The top's part is a clock-to-output delay of about 50 ps, a port buffer,
up to 30 um of wire and the skew between the two levels' registers, about 150 ps in all. The slice's
part is an input buffer, the wire to the south band and the setup time, about 80 ps. Neither side
needs half the period, so the period is split in half: 426.7 ps on each side, which leaves each
level more than 250 ps of margin. The ring ports follow the same rule at ``ring_clk`` (2,000 ps of
4,000 ps), and ``scan_en`` at the 10 ns shift clock (5,000 ps). Scan data leaves each segment through
a lockup latch that opens on the falling edge, so a link between two segments has half the shift
period, 2,500 ps on each side: ``scan_out`` has an output delay of 2,500 ps and ``scan_in`` an input
delay of 7,500 ps.

The remaining inputs take no budget:

* ``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each is bounded by a maximum delay
  of one period of its own domain, with no hold check, because it reaches only the reset
  synchronizers in functional use and reaches every register of its domain only in test mode,
  where the tester changes it between captures. In scan shift the bound is the shift period.
* ``test_mode`` is held by case analysis in every mode: low in functional use and memory BIST, high
  in scan shift and capture.
* ``scan_en`` is held low by case analysis in functional use, capture and memory BIST, and timed as
  an input in scan shift.
* ``slice_id`` is tied off by the top and never changes. It feeds registers of both clock domains
  (the ring node compares it with each request's node number), so it is bounded like a crossing: a
  maximum delay of one core period (one shift period in scan shift), with no hold check.

Timing exceptions
-----------------

The tables below hold every exception of both levels: the false paths, maximum delays and clock
groups of each mode's constraints, the case analysis that defines the mode, and the setup false path
that the flow sets on scan inputs before its repair after the clock tree. The mode ``flow`` stands
for the flow's own constraints, which are those of functional use with ``scan_en`` free, together
with that false path.

You regenerate the tables with ``make exception-table RUN=exceptions-NN``. One OpenSTA session for
each level and mode reads the final database with the slow Liberty (the top with the slice's slow
view), without parasitics, and reads the mode's constraints while it records each exception with its
line and the comment above it. Each exception is then taken off alone and put back. The worst setup
and hold path to each endpoint that it selects is compared with and without it, over every endpoint
for a case analysis and over the paths between the groups for clock groups. An endpoint is counted as
removed when only the timing without the exception checks it, as added when only the timing with it
does, and as retimed when both check it with different slack. The clocks are those at the start and
the end of the changed paths, and ``none`` stands for an input without a clock. The target fails when
a session fails, when a count cannot be read, or when an exception selects no path in any mode that
reads it. ``make exception-fault`` adds a bound from ``ring_clk`` to ``mac_tx_tvalid`` to the slice's
functional constraints and expects that failure.

Some exceptions change no check in OpenSTA. The clock groups are set with ``-allow_paths``, so the
timer keeps the paths between the groups and the maximum delays time them. The hold false paths from
``core_rst_n``, ``ring_rst_n``, ``slice_id`` and ``trst_n`` remove nothing, because these inputs have
no input delay and are timed only by their maximum delay. At the top, the bounds to the slices' reset
pins repeat the bounds from the reset ports. In the flow mode the top's bounds between ``ring_clk``
and ``tck`` select no path, because their three endpoints are scan inputs, whose setup the flow's
false path removes, and no functional path joins the two clocks. Note also that the case analysis
on ``bist_run`` changes a single endpoint, since the slice registers ``bist_run`` at its port
(``bist_run_q``), so the constant stops there and does not reach the SRAM wrappers or the data path
reset that its comment names.

.. include:: exceptions.rst

Crossings and inputs without a clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path that a crossing exception changes ends at one of these:

* a first stage of a two-stage synchronizer (``cfw_sync``). In the slice's ring node,
  ``request_level`` crosses into ``core_clk`` through ``u_ring_node/u_request_sync`` and
  ``acknowledge_level`` into ``ring_clk`` through ``u_ring_node/u_acknowledge_sync``. The top's ring
  node has the same pair under ``u_ring_ctrl/u_node``. The BIST command crosses from ``tck`` through
  ``u_mbist_ctrl/u_run_sync`` and ``u_mbist_ctrl/u_toggle_sync``, and the BIST status back through
  ``u_mbist_ctrl/u_status_sync``. The status crosses as a 32-bit word through one synchronizer, so
  a capture while it changes can mix old and new bits. The top testbench's ``bist`` run captures it
  across such a change and requires the four failing banks' bits together or not at all, but the
  RTL simulation does not model skew between the bits.
* a register that loads a held field on the synchronized level: ``reg_address``, ``reg_write_data``
  and ``reg_write`` from the request on ``ring_clk``, and ``response_data`` from the read answer
  (``read_hold``) on ``core_clk``. The four-phase handshake holds each field from before its level
  changes until the other side has answered.
* a scan input where a chain passes from one clock domain to another. Such a hop follows a lockup
  latch, and it carries data only in scan shift, where the tester drives all clocks in phase and the
  shift mode times the hop within one clock.

The bounds on ``core_rst_n`` and ``ring_rst_n`` end at the reset synchronizers (``cfw_reset_sync``)
in functional use and memory BIST: ``u_core_reset_sync``, ``u_ring_reset_sync`` and
``u_ring_node/u_core_reset_copy`` in the slice, and ``u_core_reset``, ``u_ring_reset`` and
``u_ring_ctrl/u_node/u_core_reset_copy`` at the top. In scan shift and capture the resets bypass
them and reach the registers of their domain directly. The bounds there, like those on ``slice_id``
and ``trst_n``, add checks to inputs that would otherwise have none and remove no check.

In scan shift the tester drives the three clocks in phase, so the top's shift constraints have no
clock groups, and the functional crossings (``tck`` into ``core_clk``, ``core_clk`` into ``tck``,
and ``core_clk`` and ``ring_clk`` both ways) would be timed as paths within one period. They end
at the D pins of scan flops, which no flop selects while ``scan_en`` is high. These paths are
bounded by the shift period with no hold check, in the same way as the crossings in functional
use. The exception rests on ``scan_en`` reaching every SE pin through buffers alone, which
``make scan-enable`` checks on both levels. Crossings into the flops that are not on a chain (the
reset synchronizers and the TAP registers with an asynchronous reset) keep their checks. The
exception tables above predate these bounds.

Paths within one clock
~~~~~~~~~~~~~~~~~~~~~~

An exception that changes paths which start and end on the same clock needs a proof or a testbench
assertion. Three checks back them, and none of them is part of ``make ci``:

* ``make bench-modes`` builds both testbenches with a checker bound to every slice and to the top
  (``tb/cfw_slice_mode_check.sv``, ``tb/cfw_top_mode_check.sv``) and runs every bench run. A run
  fails when ``test_mode`` or ``scan_en`` is not 0 at a core clock edge, or when a slice's
  ``bist_run`` is not 1 from its ``bist_start`` to its ``bist_done``. A test reset ends BIST at once
  by design, so at the top a sequence that it cuts short is counted apart.
* ``make scan-proof`` reads a placed or routed database and the slow Liberty. It fails unless
  ``scan_en`` reaches the SE pin of every scan flop and every functional clock gate through buffers
  and inverters without inversion, the SRAM bypass gates take SE and ENA from ``test_mode``, each
  scan cell's next state ignores SI while SE is 0, the scan inputs and lockup latches reach only SI
  pins and scan outputs, and each ``scan_out`` is driven by a lockup latch or a scan flop.
* ``make scan-proof-shift`` times the database with the shift constraints and fails unless every SI
  and SE pin of the scan flops and every clock gate's SE pin has a setup check.

``make exception-proofs`` runs all three, and ``make exception-proof-faults`` gives the first two
faulty inputs (a pin forced part-way through a bench run, a database with one inverted SE and one
test enable moved to ``test_mode``, and a Liberty copy whose scan flop reads SI while SE is 0),
which they must fail. The exception table names the
check that backs each exception in its State column once it is regenerated. The tables above are
still those of run ``exceptions-01``, which shows every such exception open. The counts below come
from that run and the states from runs ``exceptions-02`` (the placed slice) and ``exceptions-03``
(the top placed on the slice's early views).

.. list-table::
   :header-rows: 1
   :widths: 24 14 38 12

   * - Exception
     - Modes
     - What it changes and what it rests on
     - State
   * - ``test_mode`` and ``scan_en`` held at 0, both levels
     - func, mbist
     - Removes or retimes 1,798 slice endpoints, among them the bypass registers, whose clock gate
       ``test_mode`` closes, and retimes the scan inputs of 13,219 slice and 8,854 top endpoints. It
       rests on both pins staying at 0 in functional use and BIST.
     - backed by ``make bench-modes``
   * - ``bist_run`` held at 1, slice
     - mbist
     - Retimes one endpoint, ``bist_run_q``. It rests on the top holding ``bist_run`` through BIST.
     - backed by ``make bench-modes``
   * - ``test_mode`` held at 1, ``scan_en`` held at 0 in capture
     - capture, shift
     - Removes or retimes 4,774 slice endpoints in capture and 5,350 in shift, and 495 top
       endpoints. It rests on the tester holding both pins through shift and capture.
     - open: no check drives the tester's protocol, and in shift ``make scan-proof-shift`` fails on
       what the case analysis removes
   * - Setup false path to ``scan_out``, both levels
     - func, capture, mbist
     - Removes the setup check of 15 or 16 ports from the lockup latches that end the chains, on
       ``core_clk``. It rests on ``scan_out`` carrying only the chain's last bit, which the tester
       strobes only while shifting and the shift mode times.
     - backed by ``make scan-proof``
   * - Shift period bound from ``scan_in``, slice
     - func, capture, mbist
     - Times the paths from the 16 ``scan_in`` ports to the chains' first SI pins against 10 ns
       instead of the core period, on ``core_clk`` and into ``ring_clk``. It rests on ``scan_en`` at 0
       reaching every SE pin and on the scan cells ignoring SI while SE is 0. The flow's constraints
       keep the core period, so that the slice's views hold the arc that the top times in shift.
       Run ``exceptions-01`` predates it.
     - backed by ``make bench-modes`` and ``make scan-proof`` in func and mbist; capture rests on
       the tester's protocol
   * - Setup false path to the scan data pins within each clock, top
     - func, capture, mbist
     - Removes the setup check of the top's SI pins and the slices' ``scan_in`` pins from their own
       clock. It rests on ``scan_en`` at 0 reaching every SE pin of both levels, and on the scan
       cells ignoring SI while SE is 0. Run ``exceptions-01`` predates these constraints, so the
       table above does not yet count them.
     - backed by ``make bench-modes`` and ``make scan-proof`` in func and mbist; capture rests on
       the tester's protocol
   * - Setup false path from ``test_mode`` and ``scan_en``, top
     - flow
     - Leaves both inputs' setup out of the top's repair. It rests on both being static at speed,
       with ``scan_en`` timed in shift. Not yet counted in the table above.
     - backed by ``make bench-modes`` and ``make scan-proof-shift``, which times every scan pin of
       the top in shift
   * - Setup false path to the scan inputs, flow
     - flow
     - Removes the setup check of 32,690 slice and 19,412 top endpoints from the repair after the
       clock tree. It rests on shift mode timing every scan input, which the slice does not: 1,162
       of its 36,022 scan data and enable pins have no setup check in shift. Sign-off reads no such
       exception and times these inputs in every mode.
     - not backed at the slice (``flow:scan_proof_shift`` in ``signoff/pending``); every scan pin
       of the top has a setup check in shift

Scan chains
-----------

Both levels are full scan with 16 chains. Every register of ``core_clk``, ``ring_clk`` and ``tck``
is a scan flop, except the two stages of each ``cfw_reset_sync`` and the TAP registers with an
asynchronous reset. The flow replaces the flops after the floorplan and stitches the chains by
location after the first global placement, which places the cells without their pins.

At the top, ``scan_en`` and ``test_mode`` reach their sinks through trees that placement builds
after its global placement, ahead of its repair. Each port's sinks (every slice's pin, and at
``scan_en`` the top's scan flops and clock gates) are halved across the wider side of their spread
until a part holds at most 32 sinks within 60 um, each part on a buffer at its centre, with a
repeater every 80 um on the way to it. Repair then leaves the trees' nets alone. Left to repair,
``scan_en`` was buffered as a chain of 20 buffers, 2.46 ns at SS, and missed its shift setup at the
TAP's falling-edge registers by 873 ps (run top-15). On the tree it meets that setup by 1,245 ps
after the clock tree (run top-25).

Chain *i* starts at the top's ``scan_in[i]``, runs through the top's segment and then from
``scan_in[i]`` to ``scan_out[i]`` of ``u_slice0`` to ``u_slice5`` in turn, and ends at the top's
``scan_out[i]``. The RTL ties ``scan_out`` low at both levels and feeds every slice's ``scan_in``
from the top's port. Stitching removes the ties and those connections.

Each level shares its scan flops evenly among its 16 segments, so that the segments of a level
differ by at most one flop and the chains of the chip by less than 5%. Runs place-04 and top-03 give:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Flops a segment
     - Lockup latches
   * - slice
     - 16,827
     - 1,051 or 1,052
     - 18
   * - top
     - 9,633
     - 602 or 603
     - 36

A chain of the chip therefore holds 6,908 to 6,915 flops.

The flops of a level are cut by x into 16 groups of equal count, and chain *i* takes the *i*-th
group from the west, in the order of the scan pins. Within a group the flops of each clock domain
stay together, falling-edge flops first and the largest domain last. Each domain runs as a
serpentine through an even number of columns, so that the segment starts and ends at the south
edge, near the scan pins. ``SDFHx1`` has only a ``QN`` output, so each flop's ``SI`` takes the
``QN`` of the flop before it, and the shifted data inverts at every flop.

A flop's domain is the clock port that its clock pin traces back to, through buffers and clock
gates, together with the edge it samples on. The TAP's two falling-edge registers on ``tck`` are
therefore a domain of their own. A lockup latch (``DLLx1``, transparent while its clock is low)
follows the last flop of every segment and sits between any two flops of different domains. It
takes the clock net of the flop ahead of it and holds that flop's value through the high phase.
In scan shift the tester drives all clocks in phase, so the next flop, in any domain or level, has
half a shift period of hold margin whatever the skew between the clock trees.

No segment ends on the first stage of a ``cfw_sync``, because that register's value would then
leave the level at a scan port, which the crossing check rejects. Where the order would end on
one, the flop before it takes its place.

You can run the chain check on any database from the stitching onwards. It walks every chain from
``scan_in`` to ``scan_out``, through buffers and lockups and, at the top, through the slices' pins,
and reports each segment's length and domains. It fails on a scan flop that is on no chain, a
chain that does not reach its own port, segments of a level that differ by more than one flop, a
change of domain or a segment end without a lockup, a lockup on another clock than the flop ahead
of it, a reset synchronizer flop on a chain, and a segment that ends on a synchronizer's first
stage.

Local insertion margin
----------------------

A local packet may start outside a protected window only when the transit FIFO has room for the
packet and for all the transit that can arrive before the FIFO starts to drain again. The merge starts
a local packet only in a cycle in which no transit frame is in progress or waiting (``transit_busy``),
and only when its own register and the three egress stages hold no beat (``egress_empty``).

Two figures bound what can still come after the start:

* The slice sees a transit frame at ``mac_rx`` late. ``transit_busy`` is registered, and the flag that
  marks the frame at ``mac_rx`` as not transit (``not_transit``, which masks ``rx_active`` in
  ``transit_busy``) still belongs to the frame before until the new frame's first beat reaches the
  FIFO's write stage, two cycles after ``rx_active`` rises. After a frame that went local or was
  discarded, a transit frame whose first beat was taken at ``mac_rx`` up to four cycles before the
  start is therefore not seen, and up to three of its beats have been taken by the start (two beats
  in three cycles at line rate). After a transit frame the flag is already clear, and the lag is two
  cycles.
* The packet's first beat is valid at ``mac_tx`` 5 cycles after the start, whatever the MAC does: the
  local read unit hands the beat to the merge register in the cycle after the start, and the merge
  register and the three egress stages follow. Since they are empty at the start, a frame that the MAC
  holds back cannot keep the packet past the time that this margin and the 16 ns lead assume.

Take a local packet of *B* beats that starts in cycle 0. It reaches ``mac_tx`` in 5 cycles, then
takes 1.5 *B* cycles at line rate, and the MAC keeps ``tready`` low for the 7.5 cycles of its gap.
Until the gap ends, ingress can therefore deliver at most

   3 + 2/3 × (5 + 1.5 *B* + 7.5 + 1) = *B* + 12 beats,

where the extra cycle covers the phase of the MAC's two-in-three pattern, and one more beat for the
FIFO's write register gives *B* + 13. The merge takes the transit frame from the FIFO as soon as the
packet's last beat has left the merge register, so while the MAC holds ``tready`` low for the gap the
merge register and the three egress stages fill with the frame's first four beats. The FIFO then holds
at most *B* + 9 beats when the gap ends, within the margin of 12 beats. A local packet outside a
protected window is therefore at most 64 - 12 = 52 beats (208 bytes, FCS included). At a local start the
FIFO holds at most the few beats of such a late-seen frame, so the pick tests this bound directly and
does not wait for the FIFO's fill level, which would hold every local packet several cycles behind a
burst of transit.

The 16 ns lead in the gate and protected-window conditions covers the age of the pick's view: the
eligibility is registered from gate times that trail the time of day by three cycles, and the pick tree
and prefetch check take six more before the merge can start the packet, about 8 ns in all. 16 ns
covers this with a margin.

Downlink stall
--------------

At line rate a slice receives 8/3 bytes a cycle, so it fills a 16-byte downlink beat every 6 cycles.
With six slices the top's downlink port, one beat a cycle, is busy all the time, apart from the gaps
between frames. A stall of ``local_dl_tready`` therefore has to be absorbed by the slices' buffers,
and they drain only in those gaps.

Each slice holds 16 beats. From empty buffers, 16 beats take 96 cycles to fill. Taking off the beat in
the packer and the port register's turnaround, the framer may hold ``tready`` low for 90 cycles
without loss. The design review's 24-cycle stall is well inside this. A longer stall truncates the
frame in progress in each slice, as *Peony-CFW interface* states.

Supply and IR drop
------------------

The limit is 3% static drop per rail at 1.25 times peak functional power. Static drop scales with
current, so at peak power the limit is 3% / 1.25 = 2.4%. The drops of the two levels add, so it is
shared as 0.4% inside a slice (from its M5 straps to its cells) and 2.0% in the top (from the bumps to
the slices' straps). VDD and VSS bumps alternate on a 50 um pitch, so bumps of one rail are 70.7 um
apart, and the M8 and M9 mesh of the top carries most of the drop. SRAM power for the analysis is
2.0 mW for each 256x128 and 1.0 mW for each 128x64.

The top's grid is sized in scan shift, its heaviest case. Each slice then draws 21.7 mW, 31.0 mA a
rail at 0.70 V, and the top's own cells 4.8 mW, so each rail carries about 193 mA through its 49
bumps, 3.9 mA a bump. From the bumps the current spreads over the M9 and M8 mesh, whose straps are
1.6 um wide, and reaches each slice through via stacks where an M8 strap crosses one of the slice's
M5 straps, its supply pins. The top's own rows take it from M5 straps joined to the mesh the same
way.

.. list-table::
   :header-rows: 1

   * - Part
     - Sizing
     - Drop a rail
   * - mesh, bumps to the stacks
     - M8 and M9 straps of each rail 12.8 um apart, 0.21 and 0.22 ohm/um each, which act as a
       sheet of 2.7 to 2.8 ohm a square in each direction (5.3 to 5.6 at a 25 um pitch)
     - most of the top's drop
   * - stacks into a slice
     - 520 a slice and rail, each with 14 cuts a level at a 0.114 um cut pitch (V5 11.8 ohm, V6
       and V7 8.2 ohm a cut), 2.0 ohm a stack, 3.9 milliohm a slice
     - 0.12 mV, 0.02%
   * - a slice's M5 straps between stacks
     - 12.8 um apart, 3.9 ohm/um, 4.7 uA/um a strap
     - 0.37 mV, 0.05%
   * - the south strip, cells to bumps
     - M5 strap pairs every 10.8 um, 0.312 um wide, joined to the two M8 straps of each rail over
       the strip by stacks of 7 cuts a level
     - sized on the workload, below

The stacks cost routing over the slices. Their M6 and M7 pads, 0.12 by 1.6 um, stand under every M8
strap at each of the slice's straps, 2.7 um apart, so the M6 tracks under the M8 straps, a quarter
of them, carry no long wire there. About 3,870 of the 5,164 M6 tracks over a slice remain for the
top's wires, of which the sample bus takes 264, and the M7 tracks above the slice's straps, about
7% of them, are cut at every M8 strap. M8 and M9 carry no signals.

Neither level's check sees the strap between two stacks. The slice's run feeds its straps as
ideal sources, and the top's run cuts each slice's supply pins into 5.4 um pieces, tied together,
so that the slice's current enters along its straps. Left whole, the solver draws a slice's current
into its straps at their middle row, and the straps' own resistance up to the nearest M8 strap then
reads as several percent of the top's drop.

The south strip is sized on sign-off's workload instead of scan shift. There the top's own cells
draw 20.99 mW, 17.5 mW of it in the strip and up to 0.9 mW in 10.8 um of it near the downlink merge,
while the slices' views state no power. In shift the top's cells draw about a quarter of that, so
the shift check, which read 0.98% and 1.53% on the placed top (run ``top-09``), does not bound the
strip, where sign-off read 2.56% on VDD and 5.57% on VSS (run ``signoff-top-03``). The resistances
differ little: the shift check takes the kit's up to M7, and 0.336 and 0.356 ohm a square for M8 and
M9 against sign-off's 0.401.

In run ir-top-01, a static solve of the routed top in the way sign-off makes it, with the kit's resistances, the bumps
fed at their nearest mesh node and the workload's 20.99 mW spread over the cells by a vectorless
estimate, reads 2.70% on VDD and 6.49% on VSS with one strap pair in four, a little above sign-off's
figures on the earlier top. Feeding the solve on the strip's M5 straps or M8 straps instead splits
the drop at the worst cells:

.. list-table::
   :header-rows: 1

   * - Cell, rail
     - Rails and stacks to M5
     - M5 straps and stacks to M8
     - Mesh to the bumps
   * - top row, x 301 um, VSS
     - 36.1 mV
     - 5.6 mV
     - 3.7 mV
   * - row at y 25 um, x 252 um, VSS
     - 9.0 mV
     - 9.9 mV
     - 4.3 mV
   * - row at y 15 um, x 339 um, VDD
     - 8.4 mV
     - 5.8 mV
     - 4.7 mV

The VSS rail on the strip's top edge had no stack under the slices and was fed from the channels,
117 um apart. Stacked to the kept straps, it leaves 3.32% on VSS, and the rest is spread over the
rails between straps 21.6 um apart, the straps and the mesh. Keeping every second strap pair with
its full stacks to M8 reads 1.92% and 1.78%, but the global route of the top then ends with an
overflow of 2,892, nearly all on M6, where each stack's pad stands 1.6 um high under its M8 strap.
Every second pair with 7-row stacks reads 2.05% and 2.00% and routes without overflow; widening the
kept straps to 0.312 um brings it to 1.84% on VDD and 1.74% on VSS, and the global route at 25%
still ends without overflow, after 15 extra iterations against 10 with the old grid.
``make top-strip`` counts track length, so it shows the M6 cost of the stacks hardly at all; a
global route is the test of a change to the strip's grid.
