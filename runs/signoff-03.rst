Full sign-off of the routed slice, second run
=============================================

``signoff run signoff/cfw_slice.toml -j 4 --record`` on the same slice (``final-01``), with the
sign-off settings and benches of commit 02f282c: the lockup latches and ``mac_rx_tkeep[0]``
listed, the crossings listed, the stored keep bits listed as moved registers, and the slice bench
that drops ring flits collected before the ring reset acts. It took about 90 minutes beside the
top's first run. Verdict ``SIGNOFF FAIL``: 18 checks passed; gatesim, routing, drc and clocks
failed; power, ir, lvs, slack and electrical were open. ``--record`` wrote the slice's 15 main
figures to ``runs/signoff.csv``.

::

    PASS  design       14 of 14         PASS  macros       11 of 11
    PASS  bench        16 of 16         PASS  grid          7 of 7
    PASS  coverage      3 of 3          FAIL  routing       3 of 28
    PASS  mutants       2 of 2          OPEN  power, ir     the workload fails on the final netlist
    FAIL  gatesim       0 of 24         FAIL  drc           3 of 9
    PASS  size          2 of 2          OPEN  lvs           6 of 7
    PASS  equiv         6 of 6          PASS  corners      17 of 17
    PASS  rtl           7 of 7          PASS  parasitics    3 of 3
    PASS  structure     7 of 7          OPEN  slack        63 of 84
    PASS  crossings    15 of 15         FAIL  clocks       25 of 32
    PASS  placement     4 of 4          OPEN  electrical   13 of 25
    PASS  sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3, goals 2 of 2

Main figures: 81,237 cells after synthesis, 16,840 registers, 55.9% utilisation, 819 mm of wire,
setup slack -210.9 ps and hold slack -480.7 ps over all modes and corners, 153,736 timed endpoints.

The slice's gate-level runs still fail on both netlists, from every start: the first register
write over the ring gets no response. A waveform of the synthesized netlist (a traced build of the
sign-off's own gate-level bench) shows the ring node passing the request on instead of taking it:
its ``taking`` register never sets, while the RTL, started from the same values, takes it. The
netlists are proved equal to each other (equiv) and, register by register, to the RTL (rtl). A
bench change that moves the ring flits 0.1 ns after the clock edge did not change the result and
was not kept. The cause is open, and with it the activity for power and ir.

The failing and open items are those of ``signoff-02`` less the ones mended by the listed
settings; their figures stand in ``signoff/pending``.
