Peony-CFW integration guide
===========================

Peony-CFW is handed to chip integration as two hardened levels: the slice (``cfw_slice``), placed six
times, and the top (``cfw_top``), which holds the six slices and is placed once in the chip. You
receive GDS, netlists and sign-off views of both, and this guide gives what you need to place,
connect, power, clock, configure and test them. Behaviour at the ports and registers is specified in
*Peony-CFW interface*, and the structure and budgets in *Peony-CFW plan*. The levels are not yet
signed off (see *Open items*), and every measured figure below names the run that made it.

Hand-off views
--------------

``make views`` writes both levels into ``build/views/`` from the final databases in the build. The
slice's Liberty is written from its routed database (``make slice-abstract``), and the top's from its
own with the routed slice's views, whatever views the top was placed with.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cfw_slice.gds``, ``cfw_top.gds``
     - Layout. The top's GDS contains the slice's six times.
   * - ``cfw_slice.lef``, ``cfw_top.lef``
     - Abstract: outline, pins and obstructions.
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written one
       corner a session.
   * - ``cfw_slice.v``, ``cfw_top.v``
     - Netlist without physical-only cells. The top instantiates ``cfw_slice`` as a module.
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics extracted from the final database with the platform's rules.
   * - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
     - Constraints of the four modes.
   * - ``manifest.csv``
     - Size and sha256 of every file, the database it came from with its sha256, and the stamp of
       the stage that wrote it.

Note these points before you use the views:

* ASAP7's extraction rules hold a single corner, which sign-off uses at SS, TT and FF alike, so the
  three SPEF files of a level carry the same parasitics.
* The top's SPEF covers the top's own nets. For a flat run, read the slice's SPEF once for each
  instance (``read_spef -path u_slice0`` to ``u_slice5``).
* The slice's Liberty is written without input drivers and with ``test_mode`` free, so that it holds
  the arcs of every mode and the top's driver is counted once. The top's Liberty is written from the
  flow's constraints, which are the functional ones with ``test_mode`` at 0, ``scan_en`` free and
  ``BUFx4_ASAP7_75t_R`` driving every input.
* The SRAMs in both GDS files are the platform's empty ``fakeram`` abstracts (``fakeram_256x128`` and
  ``fakeram7_128x64``). You must merge your own SRAM layouts.
* The SDC files read ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which counts port delays from
  the mean clock arrival at the registers. Your timer needs that procedure.

Pins
----

The pin orders are generated from the final databases by ``make pins`` into *cfw_slice pin order*
(run final-01) and *cfw_top pin order* (run final-top-01), one table for each side with buses grouped
into runs of consecutive bits.

The slice is 109.296 by 330.480 um. Its signal pins are on M5, on the north and south edges only.
The MAC ports take the middle of the north edge, receive to the west and transmit to the east. The
south edge holds, from west to east, the ring links, ``ring_clk`` and ``ring_rst_n``, the scan ports,
``scan_en``, ``test_mode``, ``slice_id``, the BIST ports, ``core_rst_n``, ``core_clk``, ``tod``,
``timebase``, ``local_ul`` and ``local_dl``.

The top is 721.008 by 360.720 um. Each slice's MAC pins stand on the north edge above that slice
(bits 32\ *n* to 32\ *n* + 31 for slice *n*). The south edge holds JTAG, the APB port,
``ring_clk`` and ``ring_rst_n``, the scan ports, ``scan_en``, ``test_mode``, ``core_rst_n`` and
``core_clk`` in the west half, and ``local_ul`` and ``local_dl`` at the centre (x 327 to 394 um).
``sample_in`` is on M4 along the west edge and ``sample_out`` on M4 along the east edge, bit 0 at the
south end.

Clocks and resets
-----------------

The three clocks are mutually asynchronous in every mode but scan shift. Periods and uncertainties
are those of *Peony-CFW plan*, section *Clocks, resets and modes*. Every clock pin is on M5 at the
south edge, at the x positions of runs final-01 and final-top-01:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Slice pin
     - Top pin
   * - ``core_clk``
     - 0.853333 ns
     - 25.6 / 8 ps
     - 17.676 um
     - 324.732 um
   * - ``ring_clk``
     - 4.0 ns
     - 120 / 8 ps
     - 8.556 um
     - 230.844 um
   * - ``tck``
     - 10.0 ns or longer
     - 300 / 8 ps
     -
     - 2.268 um

The views carry each clock pin's insertion delay as its minimum and maximum clock tree path. For the
slice these are the views of run final-03, from its routed database (rise edge, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` min / max
     - ``core_clk`` spread
     - ``ring_clk`` min / max
     - ``ring_clk`` spread
   * - SS
     - 278.0 / 395.1
     - 117.2
     - 357.4 / 399.2
     - 41.8
   * - TT
     - 216.6 / 308.2
     - 91.6
     - 267.6 / 303.1
     - 35.5
   * - FF
     - 181.8 / 261.4
     - 79.6
     - 215.9 / 247.5
     - 31.7

The views are written with ``test_mode`` free, so the registers that only test mode clocks (the
SRAM wrappers' bypass registers) are among those counted. The tree builder balances them with the
rest. ``ring_clk`` is delayed at its pin to the core clock's mean register arrival, so that the two
clocks come in phase in scan shift, which is why its minimum stands above that of ``core_clk``.

The top's views of run handoff-01, written with those slice views, give at SS ``core_clk`` 290.5 /
385.9 ps, ``ring_clk`` 293.6 / 600.4 ps and ``tck`` 222.0 / 250.0 ps. In the same run the top's tree
reached the slices' ``core_clk`` pins from 275.9 ps (``u_slice0``) to 405.2 ps (``u_slice5``) at SS.

Reset
~~~~~

Each level asserts ``core_rst_n`` and ``ring_rst_n`` asynchronously and releases them through a
two-stage synchronizer in its own domain. ``trst_n`` resets the TAP and the BIST command
asynchronously, with or without ``tck``. At power-up, proceed as follows:

1. Hold ``test_mode`` and ``scan_en`` low, and assert ``core_rst_n``, ``ring_rst_n`` and ``trst_n``
   together, with ``core_clk`` and ``ring_clk`` running. ``tck`` may be stopped.
2. Keep them asserted for at least 16 ``ring_clk`` cycles. The four-state reset check of run
   netlist-03 held all three for 160 ns and found every control output known from 16 ``ring_clk``
   cycles after the assertion.
3. Release ``core_rst_n`` and ``ring_rst_n`` in either order. The core ports work normally from the
   fourth ``core_clk`` cycle after ``core_rst_n`` rises. An APB access may start at once after
   ``ring_rst_n`` rises, and one that starts in the first three ``ring_clk`` cycles completes
   normally, only later.
4. Leave ``trst_n`` low unless you use JTAG. The BIST command is reset by ``trst_n`` alone, so a
   ``trst_n`` that is never asserted can leave the slices in BIST from power-up.

Configure the slices over the ring only after ``core_rst_n`` is released: an access to a node whose
core domain is in reset ends with an error.

Modes
~~~~~

The mode is set at the top's ``test_mode`` and ``scan_en`` pins and, for memory BIST, by the run bit
of the TAP's BIST command. The top drives the slices' ``test_mode`` and ``scan_en`` from its pins,
their ``bist_run`` and ``bist_start`` from ``cfw_mbist_ctrl``, and ties ``slice_id`` to 0 to 5 from
west to east. The settings below are the case analysis of the SDC files and *Peony-CFW plan*, section
*Clocks, resets and modes*.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST run (slice ``bist_run``)
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - functional periods, asynchronous
   * - ``shift``
     - 1
     - 1
     - 0
     - all three at 10 ns, in phase
   * - ``capture``
     - 1
     - 0
     - 0
     - functional periods, asynchronous
   * - ``mbist``
     - 0
     - 0
     - 1
     - functional periods, asynchronous

With ``test_mode`` high the reset synchronizers are bypassed and the reset pins reach every register
of their domain directly.

Register ring
-------------

Registers are reached through the APB target on ``ring_clk``. The controller sends each access as a
packet around a ring of nodes and waits for the node's response. The facts below are from
*Peony-CFW interface*, section *Register access*, and the RTL of ``cfw_ring_ctrl``,
``cfw_ring_node`` and ``cfw_top``.

.. list-table::
   :header-rows: 1

   * - Ring position
     - Node number (``ring_paddr[15:13]``)
     - Holds
   * - 1, inside the controller
     - 6
     - top registers
   * - 2 to 7
     - 0 to 5
     - ``u_slice0`` to ``u_slice5``, west to east
   * - none
     - 7
     - ends at once with ``ring_pslverr``

A packet leaves the controller, passes node 6, then the slices in order, and returns to the
controller. Each link between nodes is one ``ring_clk`` register. ``ring_paddr[12:2]`` is the word
address and ``ring_paddr[1:0]`` is ignored.

Access sequence
~~~~~~~~~~~~~~~

1. The controller starts an access when ``ring_psel`` is high while it is idle, and takes
   ``ring_paddr``, ``ring_pwrite`` and ``ring_pwdata`` in that cycle.
2. It sends the request (two flits for a read, four for a write) with a 4-bit tag that advances with
   each access.
3. The addressed node takes the request, performs it in its core domain through a four-phase
   handshake, and sends its response downstream.
4. The controller takes only a response with the access's node, type and tag, raises ``ring_pready``
   with ``ring_pslverr`` set to the response's error bit, and returns ``ring_prdata`` for a read.
5. It returns to idle once it sees ``ring_psel`` and ``ring_penable`` with ``ring_pready`` high.

An access takes at least 16 ``ring_clk`` cycles. An access that gets no answer within 1,024
``ring_clk`` cycles ends with ``ring_pslverr`` and ``ring_prdata`` zero, and its late response is
discarded by its tag. Reads of unmapped addresses return zero, and writes to them are ignored,
without an error.

A reset during an access has this effect:

.. list-table::
   :header-rows: 1

   * - Reset
     - Access in flight
   * - ``core_rst_n``
     - Each node sees its core reset through a two-stage copy on ``ring_clk``. While the copy is
       asserted, the node answers every request at once with the error bit. A request that waits for
       the core domain is cancelled and answered with an error. The ring keeps running.
   * - ``ring_rst_n``
     - The controller and every node are reset, and ``ring_pready`` is low until release. The access
       is abandoned, and a write in flight is either done or not done. The core side drops the answer
       of a request that the reset withdrew. Since the controller starts on ``ring_psel`` alone, a
       master that holds ``ring_psel`` through the reset has its access run again after the release.
   * - ``trst_n``
     - None.
   * - BIST run
     - None. Configuration registers and counters are kept through a BIST, and ``STATUS`` bit 0 is
       set.

Slice registers (nodes 0 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All registers are 32 bits on ``core_clk``. The fields are given in *Peony-CFW interface*, section
*Slice registers*. The slice is built with 24 match entries.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x4346_0n01 (slice *n*)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     -
   * - 0x00C
     - ``HEAD_LIMIT``
     - RW
     - 1,000,000
   * - 0x040 to 0x078
     - ``RX_FRAMES``, ``RX_FCS_ERRORS``, ``RX_FRAGMENTS``, ``TRANSIT_FRAMES``, ``TRANSIT_DROPS``,
       ``TRANSIT_CUTS``, ``DISCARDS``, ``DL_FRAMES``, ``DL_TRUNCATED``, ``UL_PACKETS``, ``UL_DROPS``,
       ``UL_FRAGMENTS``, ``UL_SENT``, ``HEAD_EXPIRED``, ``PTP_UPDATES``, one word each in that order
     - RO
     - 0
   * - 0x100 + 8\ *i*, *i* = 0 to 23
     - ``MATCH_KEY[i]``
     - RW
     - 0
   * - 0x104 + 8\ *i*
     - ``MATCH_MASK[i]``
     - RW
     - 0
   * - 0x400 + 8\ *q*, *q* = 0 to 15
     - ``QUEUE_LINES[q]``
     - RW
     - base 64\ *q*, count 64
   * - 0x404 + 8\ *q*
     - ``QUEUE_DESCS[q]``
     - RW
     - base 8\ *q*, count 8
   * - 0x480 + 4\ *q*
     - ``QUEUE_STATUS[q]``
     - RO
     - 0
   * - 0x500 + 8\ *e*, *e* = 0 to 7
     - ``GCL_INTERVAL[e]``
     - RW
     - 0
   * - 0x504 + 8\ *e*
     - ``GCL_MASK[e]``
     - RW
     - 0
   * - 0x580
     - ``GCL_CYCLE``
     - RW
     - 0
   * - 0x584
     - ``GCL_LENGTH``
     - RW
     - 1
   * - 0x588, 0x58C
     - ``GCL_BASE_LO``, ``GCL_BASE_HI``
     - RW
     - 0

Top registers (node 6)
~~~~~~~~~~~~~~~~~~~~~~

The fields are given in *Peony-CFW interface*, section *Top registers (node 6)*.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x4346_0601
   * - 0x004
     - ``TOD_INCREMENT``
     - RW
     - 55,924
   * - 0x008, 0x00C
     - ``TOD_SET_LO``, ``TOD_SET_HI``
     - RW
     - 0
   * - 0x010
     - ``TOD_ADJUST``
     - RW
     - 0
   * - 0x014
     - ``TOD_COMMAND``
     - W
     -
   * - 0x018, 0x01C
     - ``TOD_READ_LO``, ``TOD_READ_HI``
     - RO
     - 0
   * - 0x020
     - ``UL_MISROUTED``
     - RO
     - 0

Power
-----

Both levels have one supply, VDD at 0.70 V, with VSS. The slice's supply pins are its M5 straps, and
the top's are its M9 straps, under the bumps. The grids are those of the flow's power scripts of
each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
     - Width
     - Pitch (each net)
   * - slice and top rows
     - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - slice and top rows
     - M5
     - vertical straps, VDD and VSS 0.072 um apart, joined to M2
     - 0.12 um
     - 5.4 um
   * - slice
     - M4 to M5
     - the straps cross the SRAMs and join their M4 supply pins
     -
     -
   * - top
     - M8, M9
     - mesh, VDD and VSS 1.6 um apart, joined to M5 in the top's rows and by via stacks to each
       slice's M5 straps
     - 1.6 um
     - 25.0 um

The slice has 20 straps of each net across its full height, and the top 29 M9 straps of each net
from y 1.071 to 356.409 um (*cfw_slice pin order* and *cfw_top pin order*, section *Supply pins*).

The bumps from which sign-off feeds the top (``make bumps``) stand on a grid of 14 columns and 7
rows at a 50 um pitch, at x = 25 + 50\ *c* and y = 25 + 50\ *r* um. A bump is VDD where *c* + *r* is
even and VSS where it is odd, 49 of each, so bumps of one net stand 70.7 um apart. Sign-off feeds
each bump at the nearest M9 strap of its net, at the bump's height. Static drop is shared as 0.4% in
the slice and 2.0% in the top at peak power (*Peony-CFW plan*, section *Supply and IR drop*).

.. list-table::
   :header-rows: 1

   * - Analysis
     - Slice (limit 0.4%)
     - Top (limit 2.0%)
     - Run
   * - static drop in scan shift, VDD / VSS
     - 0.072% / 0.077% (21.678 mW a slice)
     - 6.7% / 7.7%, worst at ``u_slice5``
     - chip-01
   * - sign-off drop on the workload, VDD / VSS
     - not run: the workload fails on the netlist
     - 4.6% / 23.5%
     - signoff-03, signoff-top-02
   * - workload power, top's own cells
     -
     - 20.99 mW
     - signoff-top-02

The routed top has VDD-to-VSS shorts (229 traced by lvs in run signoff-top-02), so its drop figures
will change with a clean route.

Test
----

Scan chains
~~~~~~~~~~~

The chip has 16 scan chains. Chain *i* starts at the top's ``scan_in[i]``, runs through the top's
segment *i*, then through segment *i* of ``u_slice0`` to ``u_slice5`` in turn, and ends at the top's
``scan_out[i]`` (*Peony-CFW plan*, section *Scan chains*). The lengths and domains below are from the
chain logs of the placed databases behind final-01 and final-top-01, as read by run chip-01; run
netlist-03 shifted every chain on the final netlists with these lengths.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment: flops, lockups, domains in order
     - Slice segment: flops, lockups, domains
     - Chip: flops, lockups
   * - 0
     - 602, 2, ``ring_clk``, ``core_clk``
     - 1,051, 2, ``ring_clk``, ``core_clk``
     - 6,908, 14
   * - 1
     - 602, 3, ``ring_clk``, ``tck``, ``core_clk``
     - 1,052, 2, ``ring_clk``, ``core_clk``
     - 6,914, 15
   * - 2
     - 602, 3, ``tck`` falling, ``tck``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 9
   * - 3
     - 602, 3, ``tck``, ``ring_clk``, ``core_clk``
     - 1,051, 1, ``core_clk``
     - 6,908, 9
   * - 4
     - 602, 2, ``ring_clk``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 8
   * - 5
     - 602, 1, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 7
   * - 6
     - 602, 2, ``ring_clk``, ``core_clk``
     - 1,051, 1, ``core_clk``
     - 6,908, 8
   * - 7
     - 602, 2, ``ring_clk``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 8
   * - 8
     - 602, 2, ``ring_clk``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 8
   * - 9
     - 602, 2, ``tck``, ``core_clk``
     - 1,051, 1, ``core_clk``
     - 6,908, 8
   * - 10
     - 602, 2, ``tck``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 8
   * - 11
     - 602, 3, ``ring_clk``, ``tck``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 9
   * - 12
     - 602, 2, ``ring_clk``, ``core_clk``
     - 1,051, 1, ``core_clk``
     - 6,908, 8
   * - 13
     - 602, 1, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 7
   * - 14
     - 602, 1, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,914, 7
   * - 15
     - 603, 2, ``ring_clk``, ``core_clk``
     - 1,052, 1, ``core_clk``
     - 6,915, 8

A level holds 9,633 (top) and 16,827 (slice) scan flops. A lockup latch (``DLLx1``, transparent while
its clock is low) ends every segment and separates every change of domain. The two stages of each
reset synchronizer and the TAP registers with an asynchronous reset are on no chain.

Shift and capture
~~~~~~~~~~~~~~~~~

For shift, set ``test_mode`` and ``scan_en`` high, hold ``core_rst_n``, ``ring_rst_n`` and ``trst_n``
high, and drive ``core_clk``, ``ring_clk`` and ``tck`` in phase at 100 MHz. The netlist check of run
netlist-03 changed ``scan_in`` 2 ns after each falling edge, since chain 2 starts with the TAP's
falling-edge registers, and sampled ``scan_out`` 1 ns before each rising edge. That simulation has no
delays, so it shows the order and polarity of the chains, not their timing. Every ``SDFHx1`` inverts
the shifted bit, so ``scan_out[i]`` repeats ``scan_in[i]`` as many cycles later as the chain holds
flops, inverted when that number is odd.

For capture, set ``scan_en`` low with ``test_mode`` still high and pulse the clocks at their
functional periods. In ``test_mode`` every SRAM wrapper returns its registered write data in place of
the SRAM's read data, and the clock gates pass the clock while ``scan_en`` is high. Change the resets
only between captures.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (*Peony-CFW interface*, section
*JTAG*, and ``cfw_tap``). Test-Logic-Reset and ``trst_n`` load IDCODE, Capture-IR loads 0b0101, and
``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1CF0_0001
   * - ``MBIST``
     - 0b1000
     - 32 bits, see below
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit

.. list-table::
   :header-rows: 1

   * - MBIST bits
     - Capture-DR loads
     - Update-DR writes
   * - 31
     - ``done``: the AND of the slices' ``bist_done``
     -
   * - 30
     - ``running``: from a start until ``done``
     -
   * - 29 to 0
     - ``fail``, one bit per SRAM, sticky until the next start
     -
   * - 1
     -
     - start, acted on only together with run
   * - 0
     -
     - run

Bit 5\ *n* + *k* of ``fail`` is SRAM *k* of slice *n*:

.. list-table::
   :header-rows: 1

   * - Slice
     - ``g_bank[0]``
     - ``g_bank[1]``
     - ``g_bank[2]``
     - ``g_bank[3]``
     - ``u_desc_sram``
   * - ``u_slice0``
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``u_slice1``
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``u_slice2``
     - 10
     - 11
     - 12
     - 13
     - 14
   * - ``u_slice3``
     - 15
     - 16
     - 17
     - 18
     - 19
   * - ``u_slice4``
     - 20
     - 21
     - 22
     - 23
     - 24
   * - ``u_slice5``
     - 25
     - 26
     - 27
     - 28
     - 29

The four queue banks (``g_bank[k].u_sram/u_macro``) are ``fakeram_256x128`` and the descriptor SRAM
(``u_desc_sram/u_macro``) is ``fakeram7_128x64``. To run the BIST:

1. With ``trst_n`` high and ``tck`` running, load the ``MBIST`` instruction.
2. Shift 0b01 into bits 1 to 0 and pass Update-DR. Run is set, and every slice holds its data path in
   reset while its BIST engine drives its SRAMs.
3. Shift 0b11 and pass Update-DR to start March C- on all 30 SRAMs, then spend at least two ``tck``
   cycles in Run-Test/Idle. A Capture-DR straight after that Update-DR still reads the previous result.
4. Poll with Capture-DR, shifting 0b01 back in each time, until ``done`` is set. ``done`` rises within
   3,000 ``core_clk`` cycles of the start. The status crosses into ``tck`` through two-stage
   synchronizers, so read it at least two ``tck`` cycles after it changes.
5. Read ``fail``, then shift 0b00 and pass Update-DR to leave BIST. ``done`` falls and ``fail`` is
   kept.

Every pass through Update-DR with ``MBIST`` selected writes bits 1 and 0 of the register as the
command, so shift all 32 bits each time. A scan that skips the shift writes the captured ``fail``
bits as the command. Run netlist-03 ran this sequence on the final netlists and found a planted
stuck bit in slice 2's queue bank 1 alone.

Timing
------

Slice ports as seen by the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's sign-off times its ports against these budgets (``[[timing.port]]`` of its sign-off
configuration, derived in *Peony-CFW plan*, section *Slice port budgets*). Each is an input or output
delay counted from the mean clock arrival at the slice's registers, with a minimum of 0 for hold,
ports driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The top must deliver its part of each
path within the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``mac_rx_*``, ``mac_tx_*``
     - all
     - ``core_clk``
     - 360 ps
     - 360 ps
   * - ``local_ul_*``, ``local_dl_*``, ``tod``, ``timebase``, ``bist_*``
     - all
     - ``core_clk``
     - 426.7 ps
     - 426.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - all
     - ``ring_clk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_en``
     - shift
     - all at 10 ns
     - 5,000 ps
     -
   * - ``scan_in``, ``scan_out``
     - shift
     - all at 10 ns
     - 7,500 ps
     - 2,500 ps
   * - ``scan_in``, ``scan_out``
     - func, capture, mbist
     - ``core_clk``
     - 426.7 ps
     - 426.7 ps, hold only

The MAC ports meet the chip's MAC pins without a register in the top, so the top may spend about
20 ps at SS between its pins and the slice's. Every other slice port is registered on both sides, and
the top gets the other half of the period. At the chip's pins the top is constrained as follows:

.. list-table::
   :header-rows: 1

   * - Top ports
     - Modes
     - Clock
     - Input and output delay
   * - ``mac_rx_*``, ``mac_tx_*``
     - all
     - ``core_clk``
     - 340 ps
   * - ``local_ul_*``, ``local_dl_*``
     - all
     - ``core_clk``
     - 425 ps
   * - ``sample_in``, ``sample_out``
     - all
     - ``core_clk``
     - 385 ps
   * - APB (``ring_p*``)
     - all
     - ``ring_clk``
     - 1,800 ps
   * - ``tms``, ``tdi``, ``tdo``
     - all
     - ``tck``
     - 3,000 ps
   * - ``scan_in``, ``scan_en`` / ``scan_out``
     - shift
     - all at 10 ns
     - 5,000 / 2,500 ps

Timing exceptions
~~~~~~~~~~~~~~~~~

The SDC files of both levels hold these exceptions, each with its reason beside it:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and, in the slice's mbist mode,
       ``bist_run``
     - all
     - Sets the mode, as in the table of modes.
   * - ``set_false_path -setup`` to ``scan_out``
     - func, capture, mbist
     - ``scan_out`` follows a lockup latch that opens on the falling edge, and the tester strobes it
       only while shifting at 100 MHz. Its hold check stays.
   * - ``set_max_delay`` of one period of its domain from ``core_rst_n`` and ``ring_rst_n``, no hold
     - func, capture, mbist
     - The resets are asserted asynchronously and reach only the synchronizers, or, in capture, the
       tester changes them only between captures. The top bounds the paths to the slices' reset pins
       alike.
   * - ``set_max_delay`` 10 ns from the resets, no hold
     - shift
     - The tester holds the resets through each shift.
   * - ``set_max_delay`` 10 ns from ``trst_n``, no hold (top)
     - all
     - ``trst_n`` clears the TAP and the BIST command asynchronously.
   * - ``set_max_delay`` of one core period from ``slice_id``, no hold (slice)
     - all, one shift period in shift
     - The top ties ``slice_id`` off, and it feeds both clock domains.
   * - ``set_clock_groups -asynchronous -allow_paths`` with ``set_max_delay`` of the faster clock's
       period between each pair of clocks, no hold
     - func, capture, mbist
     - The clocks are asynchronous and every crossing passes a synchronizer. The groups keep the
       crossings' paths so that the bounds time them.

Open items
----------

Neither level is signed off. These items stand open in the project's pending list and status table:

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - Run
   * - slice
     - sign-off verdict
     - FAIL: 18 checks pass, gatesim, routing, drc and clocks fail, power, ir, lvs, slack and
       electrical open
     - signoff-03
   * - slice
     - gate-level runs
     - every run fails on both netlists at the first ring request, cause not found
     - signoff-03
   * - slice
     - routing, drc, lvs
     - 4,311 router violations and 379 shorts, 95 DRC markers in 75 of 374 windows, 276 shorts in
       the GDS with VDD to VSS among them
     - signoff-03
   * - slice
     - timing
     - func setup -210.9 ps at SS, hold -132.6 ps at FF, shift hold -480.7 ps at SS
     - signoff-03
   * - slice
     - clocks, electrical
     - clock slew 165 ps at TT (limit 60 ps), capture port skew 0.40 ns at SS, slew over the limit
       at 4,782 pins, worst 4.155 ns
     - signoff-03
   * - slice
     - power, ir
     - no figure, since the workload fails on the netlist
     - signoff-03
   * - slice
     - cells
     - 81,237 after synthesis against about 27,000 planned
     - signoff-03
   * - top
     - sign-off verdict
     - FAIL: 19 checks pass, crossings, routing, ir, drc, lvs, clocks, electrical and levels fail,
       slack open
     - signoff-top-02
   * - top
     - crossings
     - chain 11's top segment ends on a synchronizer's first stage
     - signoff-top-02
   * - top
     - routing, drc, lvs
     - 4,133 router violations, 2,367 DRC markers in 541 of 2,701 windows, 229 shorts
     - signoff-top-02
   * - top
     - timing
     - shift setup -1,513.5 ps and hold -483.9 ps at SS, func setup -606.1 ps and hold -291.7 ps
       at SS
     - signoff-top-02
   * - top
     - clocks, electrical
     - port skew 0.14 ns at SS, clock slew 244 ps at TT, slew over the limit at 509 pins, worst
       4.93 ns
     - signoff-top-02
   * - top
     - ir
     - 4.6% on VDD and 23.5% on VSS against 2.0%, 6.7% and 7.7% in scan shift
     - signoff-top-02, chip-01
   * - both
     - flat timing
     - misses in every mode at SS and FF, func setup -532.1 ps and hold -292.9 ps at SS
     - chip-01
   * - both
     - repair on the routed database
     - not run on either level
     -

The top's sign-off (run signoff-top-02) read the slice's views of run views-02. The top's views of
run handoff-01 and the SPEF files written for the hand-off have been read by no sign-off run, and
``make views`` has not yet run on a complete build.
