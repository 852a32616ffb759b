Peony-CFW design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the area, timing and power
budgets. A second reading of the plan and the requirements added rows R15 to R20. Every row up to
R20 held for the plan as first written, and the fix is part of *Peony-CFW plan* and *Peony-CFW
interface*. Rows R21 to R26 come from directed tests written later against weak points of the RTL.
Where such a test failed, the fix is in the RTL, and rows R24 and R26 record tests that found no
fault. Rows R27 to R45 come from the first pass of the layout and its sign-off runs, and their fixes
are in the flow, the constraints and the scan script, but for R41, whose fix is in the RTL. The last column names the testbench run or
flow run that shows the fix. Benches are named by level and the run's plusargs.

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
     - A queue is full up to its head when the head passes ``HEAD_LIMIT``, and a packet's last beat
       comes just after. With the queue short of a line the packet is taken from 2 cycles after the
       limit, and with it short of a descriptor only from 4 cycles, because the uplink writer saw a
       descriptor release two cycles after the release of the same head's lines.
     - minor
     - The queue manager passes each descriptor release to the uplink writer in the cycle in which
       it releases the lines, and the writer counts the releases of the last two cycles as it counts
       commits. Both cases now take the packet from 2 cycles after the limit.
     - slice ``test=expiry``
   * - R22
     - Six runt PTP event frames of 19 and 20 bytes wait in the transit FIFO behind a stalled
       ``mac_tx`` and hold all five PTP records. The two 64-byte event frames behind them get no
       record and leave with their ``correctionField`` unchanged.
     - serious
     - The FIFO holds 13 records. A frame is flagged at its fifth beat, so no more than 13 frames
       can hold a record in 64 words and the merge register.
     - slice ``test=stalls``
   * - R23
     - A PTP event frame of 30 to 33 bytes, whose ``correctionField`` runs into its FCS, had bytes 22
       to 27 changed by a residence update.
     - minor
     - A record asks for an update only when the four FCS bytes follow the field, from 34 bytes
       (38 behind a tag). *Peony-CFW interface* does not settle such a frame, and the RTL now
       forwards it unchanged apart from the FCS, as the reference model does.
     - slice ``test=stalls``
   * - R24
     - Every counter counts at the highest rate that the ports allow while the 15 counters are read
       back to back on the ring, so that their shared carry incrementer is used while reads hold up
       its loop.
     - none
     - No change. No read was lower than the one before, and every counter matched the model.
     - slice ``test=registers``
   * - R25
     - BIST begins while the last four beats of a 72-byte PTP event frame wait for ``mac_tx``. The
       frame is abandoned after 56 bytes, but ``PTP_UPDATES`` had counted it when its last beat
       passed the correction stage.
     - minor
     - The update is counted as the frame's last beat is taken at ``mac_tx``, where
       ``TRANSIT_FRAMES`` is counted.
     - slice ``test=registers``
   * - R26
     - Three PTP event frames wait in the transit FIFO during a stall of 30 to 400 cycles on every
       port, and ``mac_tx`` then takes every beat.
     - none
     - No change. Each residence, the stall included, matched to one period.
     - top ``test=stall``
   * - R27
     - About 950 nets cross the 25.9 um south strip lengthwise at its busiest cut, against about 700
       tracks on M4 and M6 at the router's 25% derate. Global routing ended without overflow only at
       lower derates, and the bounded detailed route left 4,128 violations in the strip.
     - serious
     - The strip is 30.24 um high (about 820 tracks), and under the slices it keeps one M5 strap pair
       in two, joined to M8 by stacks of 7 rows (see the plan's *Top floorplan*). The router finishes
       at 25% without overflow.
     - run top-08, ``make top-strip``
   * - R28
     - The top reached each slice only where its 25 um M8 mesh crossed the slice's straps, and the
       shift IR check read 6.7% (VDD) and 7.7% (VSS) against 2.0%, most of it the slices' straps from
       their middle row, where the check drew each slice's current, to the nearest M8 strap.
     - serious
     - The mesh pitch is 12.8 um (520 stacks a slice and rail), derived in the plan, and the check
       draws each slice's current along its straps.
     - ``make ir-shift``, run top-09
   * - R29
     - The stock trees clocked the top's flops 188 ps apart at FF, the sample stage columns 175 ps
       apart, and the slices' port registers about 100 ps before the mean of the top's flops. Hold
       repair stopped at its cap.
     - serious
     - The top's own clock script: a tap for each sample column, a branch of its own to the slices'
       clock pins, and a balance against the views' shortest clock tree path. Hold buffers that
       repair puts outside the rows are moved beside their loads, scan inputs get a buffer ahead of
       repair, and a shift session repairs hold again. Hold is met in every mode after the tree;
       port registers at FF (46.3 ps against 42.7 ps) and setup at a few inputs stay open.
     - runs top-09, top-12, top-19
   * - R30
     - In functional use, capture and BIST the top timed the scan data into the slices' ``scan_in``
       pins and its own SI pins at the core clock (-606 ps), although ``scan_en`` is held low.
     - minor
     - Setup false paths within each clock on those pins, with a check that ``scan_en`` reaches every
       SE pin of both levels through buffers alone. The hops that cross clocks are bounded by the
       shift period.
     - ``make scan-enable``, sign-off's early run on the placed top
   * - R31
     - The flow held ``test_mode`` by case analysis, so its net was never buffered (4 to 5 ns of
       slew), and in shift the TAP's falling-edge registers got none of the period for ``scan_en``
       (-1,513 ps).
     - minor
     - The flow's constraints leave both free with their setup out of repair, and shift gives
       ``scan_en`` and the scan inputs a quarter of the period.
     - run top-08
   * - R32
     - The first detailed route of the slice was stopped after its iteration 2 with 5,334
       violations, most of them M2 end-of-line keep-outs and M3 spacing between the pins of
       neighbouring cells, spread over the logic and densest between the SRAM columns, while the
       global route had no overflow.
     - serious
     - Cells are padded by one site in global placement and legalisation (two sites cost 89 ps of
       setup), and detailed routing has no iteration bound and is judged from iteration 3 on. The
       route then fell to 690 after iteration 5, 659 of them in one box of the transit FIFO's clock
       gates and their branch buffers, whose root nets stacked there under the tree builder's
       double-spacing rule. The rule is cleared on the 514 nets below the clock gates, and the route
       ends in 48 minutes with one violation, an M4 spacing at a queue SRAM's read data pin where two
       SRAMs of one column abutted. With the row halo kept between stacked SRAMs the route ends at
       0 in 44 minutes, and sign-off's routing check passes.
     - runs ``place-05``, ``drt-03``, ``drt-05``, ``cts-08``, ``cts-09``, ``place-09``, ``cts-10``,
       ``drt-06``, ``drt-08``, ``signoff-07``
   * - R33
     - The flow held ``test_mode`` at 0, so repair left its nets unbuffered (4.155 ns of slew at the
       SRAM wrappers), and the tree builder saw the SRAM bypass gates as unclocked and padded their
       branches with delay chains, 450 ps behind the other registers (shift hold -480.7 ps, capture
       port skew 0.40 ns).
     - serious
     - The slice's flow constraints leave ``test_mode`` free as well as ``scan_en``. The bypass
       registers now sit at 272 to 320 ps among the others at 271 to 346 ps.
     - runs ``cts-04``, ``cts-05``
   * - R34
     - Hold was repaired only under the functional constraints, so the crossings between
       ``core_clk`` and ``ring_clk``, which the tester drives in phase in shift, were never repaired,
       and repair at a 20 ps margin spent its cap on 14,313 endpoints.
     - serious
     - ``ring_clk`` is delayed at its port to the core clock's mean register arrival, hold is repaired
       to 10 ps under the flow's constraints and then in a session of its own under the shift
       constraints, and the routed repair stage uses the same margin, in a shift session and a
       session under the flow's constraints. Its first run on the routed slice placed 423 shift
       hold buffers and stopped in the router at a pin without an access point, which the stage
       now handles by rerouting the nets around it. Routed around the old wires, its changes left
       1,479 violations, so the stage now routes every signal net again on its guides in one route
       after both sessions. That run closes hold (+6.87 ps at FF) but leaves setup 33 ps worse, and
       the stage is not yet the default.
     - runs ``cts-05``, ``cts-07``, ``eco-01``, ``eco-03``, ``signoff-08``
   * - R35
     - The chains hopped between gated and free branches of the tree, which the builder clocks 50 to
       80 ps apart at FF, so 4,679 of 5,492 hold misses before repair were chain hops.
     - serious
     - Each chain's domain run is ordered branch by branch. 1,001 endpoints missed hold before repair
       on the next tree.
     - runs ``cts-04``, ``cts-05``
   * - R36
     - The slice's gate-level runs failed on both netlists, while the RTL passed and the netlists
       were proved equal to it. The simulator that sign-off builds evaluates one net of the ring
       node's address compare only at time 0.
     - serious
     - No design change. The item stands in ``signoff/pending`` as a fault of the tool, and the
       slice's own gate-level check, with the core clock period fixed at compile time, stands in
       for it. The bench's sinks no longer judge beats before the power-up flush.
     - runs ``gatesim-slice-01``, ``gatesim-slice-02``
   * - R37
     - A chain could end a domain's run on a synchronizer's first stage, or start one there, where
       the clock changes (top chain 11, slice chain 1), which the crossing check fails.
     - serious
     - The scan script keeps first stages off both ends of every domain run, and the chain check
       fails on a first stage next to a lockup or at a segment's start.
     - run ``chains-01``
   * - R38
     - The slice had 12,966 excepted endpoints with no table of what each exception covers.
     - minor
     - *Peony-CFW plan* lists every exception with its endpoints by mode and its reason. Bench
       assertions back the case analysis of functional use and BIST, and a scan proof the slice's
       ``scan_out`` setup false path, and the scan proofs on the placed top back the top's scan
       exceptions. The test modes' case analysis and the slice's flow false path on scan inputs
       stand open there.
     - runs ``exceptions-01``, ``exceptions-02``, ``exceptions-03``
   * - R39
     - Sign-off of the routed slice timed ``scan_in`` into the chains' first SI pins at the core clock
       in functional use (-184.9 ps at SS), although ``scan_en`` is held low, and read paths into
       clock gate enables 66 ps worse than the clock tree stage had with placement parasitics. 281
       pins were over the slew limit at SS, which placement's estimates had passed.
     - serious
     - A bound of one shift period from ``scan_in`` in sign-off's func, capture and mbist
       constraints, backed as the top's exceptions, with the flow's constraints keeping the core
       period for the views. A false path there had left the crossing into the ring clock unbounded
       (signoff-05). Setup is repaired
       after the tree to a 40 ps margin, and slew and load to 20% inside their limits. The slew
       misses sat on buffered nets of up to 128 loads, so the flow caps fanout at 24 and repairs
       slew again after the tree: 4 pins stay over the limit, against 302.
     - runs ``signoff-04``, ``signoff-05``, ``signoff-06``, ``signoff-07``
   * - R40
     - The tree builder left clock sinks on leaves up to 125 um away (``ring_clk`` at the ring
       node, 114 ps of clock slew at TT on placement parasitics), and sign-off read 63.4 ps at ring
       node clock pins against 60 ps.
     - minor
     - After the tree, each sink over 30 um from its leaf buffer moves to the nearest leaf of the
       same root and depth within 40 um and half its distance. On a copy of cts-12's tree the worst
       register clock slew fell to 48.4 ps. In the rebuilt slice it moved 13 sinks, and sign-off's
       clocks check passes (signoff-09).
     - runs ``drt-08``, ``final-05``, ``signoff-09``
   * - R41
     - Sign-off's rtl check found the descriptor SRAM's top write byte different from the RTL in
       cycle 0: the queue manager held it in a register without reset that only ever loads 0, which
       synthesis ties to 0.
     - minor
     - The queue manager drives the byte as a constant. A netlist synthesized from the fixed RTL
       passes the check, and so does the slice rebuilt on it (signoff-09).
     - runs ``rtl-01``, ``rtl-final04``, ``signoff-09``
   * - R42
     - The repair stage on the routed database judged its new and resized nets on estimated wires
       and then routed every net again: a gate clone drove 49 fF at 798 ps of slew (eco-04), and
       hold buffers at the ``timebase`` ports cost 91 ps of setup (eco-05), although hold repair
       kept a setup margin and the shift session guarded functional setup.
     - serious
     - Setup repair there sizes and swaps only. The default stage is the scan scope, which buffers
       only scan data inputs and slew misses and routes around the existing wires: setup stays
       where the route left it, the scan hops and the slew miss close. Five functional hold misses
       (-4.6 ps) and the register unit's setup (-34.0 ps) stay open.
     - runs ``eco-04``, ``eco-05``, ``eco-06``, ``signoff-11``
   * - R43
     - The top's tree left two ``u_ul_bus`` input stage flops 48.6 ps after the core clock flops'
       mean at SS and five ring controller port flops 47 ps after theirs, against 42.7 ps.
     - minor
     - After the tree, each port flop over 30 ps from its clock's mean moves to a leaf of the same
       root within 40 um whose registers stand nearest the mean: the latest core clock port flop
       then stands 34.5 ps after the mean.
     - runs ``top-30``, ``top-31``
   * - R44
     - The register unit's setup missed by 34.0 ps on the routed slice where the tree stage had
       read +58.7 ps. The gated ``picked`` registers stand 80 ps before the address registers in
       both readings; the routed wires slowed the data path by 80 ps, weak cells (an INVx1 with 11
       loads, an AND5x1, a BUFx2 with 21 fF) driving wires that placement estimates had short.
     - serious
     - The repair stage's first session delays the clock input of gates whose registers or enable
       miss setup, where hold and the registers' own paths leave room, then resizes cells and swaps
       Vt and pins on the extracted wires, without changed logic, and repairs hold with buffers
       that keep setup; its changes are routed around the existing wires. Setup -8.1 ps at one
       gate enable remains.
     - runs ``eco-07``, ``signoff-12``, ``eco-08``, ``signoff-13``
   * - R45
     - The top's routed clock trees did not match the tree stage's estimate: the builder's trees
       came out 67 ps later on average at SS (leaves on M2 and M3 at about 35 ohm/um where the
       estimate takes M5's 19, trunks routed round the slices), the sample stage columns, alone on
       M5, 28 ps earlier, and the slices' pins 37 to 128 ps later through one 309 um branch net.
       Port skew read 111.7 ps against 42.7 ps, and hold -108.2 ps.
     - serious
     - The slices' branches are fed through repeaters, one chain a leaf, and the six leaves
       delayed to the latest at the tree stage. The repair stage's clock step delays each column
       on the extracted wires to the other flops' mean and moves port flops over 38 ps to nearer
       leaves; sizing and hold repair follow. On top-32 the columns came within 5.6 ps of the other
       flops' mean and the slice pins within 7.7 ps at the tree stage; the routed result of its
       repair stage is not yet signed off.
     - runs ``top-31``, ``signoff-top-03``, ``top-32``
