Full sign-off of the routed slice, first run
============================================

``signoff run signoff/cfw_slice.toml -j 4`` on the slice of ``final-01``, with the sign-off
settings of commit fb9794b (tool time-outs scaled by ``patience = 4``), beside the top's detailed
route. It took about two hours. Verdict ``SIGNOFF FAIL``: 15 checks passed; gatesim, rtl,
structure, crossings, routing, drc, clocks and record failed; power, ir, lvs, slack and electrical
were open on the rows of ``signoff/pending``.

::

    PASS  design       14 of 14         PASS  macros       11 of 11
    PASS  bench        16 of 16         PASS  grid          7 of 7
    PASS  coverage      3 of 3          FAIL  routing       3 of 28
    PASS  mutants       2 of 2          ERROR power, ir    the workload failed on the final netlist
    FAIL  gatesim       0 of 24         FAIL  drc           3 of 9
    PASS  size          2 of 2          OPEN  lvs           6 of 7
    PASS  equiv         6 of 6          PASS  corners      17 of 17
    FAIL  rtl           5 of 6          PASS  parasitics    3 of 3
    FAIL  structure     4 of 6          OPEN  slack        63 of 84
    FAIL  crossings     4 of 8          FAIL  clocks       25 of 32
    PASS  placement     4 of 4          OPEN  electrical   13 of 25
    PASS  sdc, constrained, exceptions, goals      ERROR record: no row in runs/signoff.csv

What each failure was, and what followed:

- structure: the 18 scan lockup latches and the unread ``mac_rx_tkeep[0]`` were not listed. Both
  are now listed with their reasons (commit 17c53bb).
- crossings: the configuration listed no crossing. The resets, their test bypass, the ring node's
  handshake and held fields and the static slice number are now listed (commit 5bf6e27); an
  ``--only crossings,structure`` run then passed both (15 of 15 and 7 of 7).
- rtl: ``u_local_dl.local_dl_tkeep[0]`` differed from the RTL through 16 stored keep bits that
  synthesis ties to 1; they are now listed as moved registers (commit 02f282c).
- gatesim, power, ir: every gate-level run failed, the RTL too when started from random values. The
  node's output register put a stray flit on ``ring_out`` before the ring reset's first edge, which
  the bench took as the start of the first response. The bench now drops what it collected before
  the ring reset acted (commit b59173c), and the RTL then passes from random starts. The
  netlists still fail after that (run ``signoff-03``).
- routing: 4,311 router violations, and 379 shorts by the router's own count.
- drc: 95 markers in six rules (M3.W.1, M4.AUX.3, M4.S.1, M4.S.2, V3.S.2, V4.S.1-2-3) in the 75 of
  374 windows that the deck ran on.
- lvs: 276 shorts traced in the GDS, VDD to VSS among them.
- slack: setup -210.9 ps at SS (func, 523 endpoints), hold -132.6 ps at FF (func, 3,365
  endpoints), hold -480.7 ps in shift at SS (scan paths into the SRAM bypass registers).
- clocks: clock slew 165 ps at TT on 21 transit FIFO register clocks (limit 60), and port skew in
  capture of 0.40 ns at SS at the descriptor SRAM's bypass registers.
- electrical: slew at 4,782 pins over the limit at SS, worst 4.155 ns at the SRAM wrappers' read
  muxes, whose ``test_mode`` inverter drives about 390 pins unbuffered, since the flow's
  constraints hold ``test_mode`` by case analysis and repair leaves the net alone.
