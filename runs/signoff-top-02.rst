Full sign-off of the top, second run
====================================

``signoff run signoff/cfw_top.toml -j 5 --record`` on the same top (``final-top-01``), with the
sign-off settings and benches of commit f702b72: the slices' rewired scan inputs held as inserted,
the scan crossing without ``scan_out``, and the top bench that judged the power-up reset from its
fourth edge. That allowance loosened the check and was taken out after this run (commit 6ea81e3): the
bench's resets now fall 1 ps after time 0 and the check is back at the third edge. With that bench
``signoff run --only gatesim`` on the same netlists passed 22 of 22 again (173 s), and its RTL runs
pass. It took 94 minutes, drc most of it, beside the flat timing runs and the CI run of
f702b72. Verdict ``SIGNOFF FAIL``: 19 checks passed; crossings, routing, ir, drc, lvs, clocks,
electrical and levels failed; slack was open. ``--record`` wrote the top's 16 main figures to
``runs/signoff.csv``. The run read the ``signoff/pending`` of f702b72, before the top's misses were
listed there, so its failures are listed as failed rather than open.

::

    PASS  design, size, structure, placement, grid, coverage, bench, parasitics, corners,
          macros, power, constrained, exceptions, sdc, mutants, goals
    PASS  equiv         6 of 6
    PASS  rtl           6 of 6
    PASS  gatesim      22 of 22
    FAIL  crossings    18 of 19     chain 11's segment end on a synchroniser's first stage
    FAIL  routing       3 of 35     4,133 router violations
    FAIL  ir            0 of 2      VSS 23.5 %, VDD 4.6 %
    FAIL  drc           3 of 18     2,367 markers in 15 rules, in 541 of 2,701 windows
    FAIL  lvs           6 of 7      229 shorts
    OPEN  slack        36 of 72     setup -1,513.5 ps, hold -483.9 ps (shift, SS)
    FAIL  clocks       31 of 44
    FAIL  electrical    1 of 25
    FAIL  levels        0 of 1      the slice's own run does not pass

Main figures: 20,350 cells after synthesis, 5,758.5 um2 of the top's own cells, 857 mm of wire,
20.99 mW in the workload (the top's cells; the slices count as their views state), 98,885 timed
endpoints. The layout figures equal those of ``signoff-top-01``, since the data is the same; the
settings and benches changed by the listed commits turned equiv, rtl and gatesim to passes.
