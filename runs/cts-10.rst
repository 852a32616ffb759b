Slice clock tree without spacing rules below the clock gates
============================================================

The router's report after iteration 5 of drt-05 names clock nets in 297 of its 690 violations, and
49 of them are different ``clknet_0_u_transit_fifo/g_word[*].word_clock`` nets, the root nets of
the transit FIFO's gated branches. The tree builder gives the root nets of every tree it builds,
gated or not, its double-spacing rule. An OpenROAD session reading drt-05's ``4_cts.odb`` counts
558 nets with such a rule, 154 of them in the transit FIFO, and walks the 77 gated trees there::

    ICGs 77 in box 64
    level/master 1 BUFx12f: 77 in box 62
    level/master 2 BUFx12f: 360 in box 118
    level/master 3 BUFx12f: 208 in box 0

Each gate's 40 or 133 registers span the whole FIFO, so every gated tree starts at the same centre,
and 77 root nets with double spacing on M4 and M5 cross the 12 by 31 um box of drt-05. Global route
had already dropped the rule from five of them (GRT-0273) in its 30 extra iterations. Commit
1a57367 clears the rule in the clock tree stage on every net below a clock gate. The trees from the
clock ports keep theirs.

The stage ran on place-07's placement of 4fcffea with 8 threads, then global route::

    cts: spacing rule cleared on 514 nets below 258 clock gates
    [INFO RSZ-0032] Inserted 1914 hold buffers.
    worst slack max 0.18
    worst slack min 10.00
    shift hold: before repair
    worst slack min -64.26
    shift hold: after repair
    worst slack min 10.00
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 4/30
    M2              717374        336025           46.84%             0 /  0 /  0
    M3             1040697        688573           66.16%             0 /  0 /  0
    M4              798320        187418           23.48%             0 /  0 /  0
    M5              767077        299519           39.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1062119 um

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-07 and grt-05
     - cts-10 and grt-06
   * - Setup and hold after the tree
     - +0.18 / +10.0 ps
     - +0.18 / +10.0 ps
   * - Nets with a spacing rule
     - 558
     - 44
   * - Global route extra iterations
     - 30, spacing rule dropped from 5 nets
     - 4
   * - Global route time
     - 2,052 s
     - 67 s
   * - Wire length
     - 1,086,690 um
     - 1,062,119 um
   * - M3 usage
     - 68%
     - 66.2%

The tree, its buffers and the slack are those of cts-07, since the rule does not change the
placement-based parasitics. Global route no longer has to detour the gated roots: its overflow is
gone after four extra iterations, and the wire is 2.3% shorter. The cells in drt-05's box are the
same, so the box's cell density (78%) is unchanged. The detailed route that follows is drt-06.
