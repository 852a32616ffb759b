CI on commit 8d9c023, in pieces beside the slice's route
========================================================

CI could not run whole on this machine while the slice's detailed route (drt-05) held 31 to 36 GB
of the 47 GB. ``.ci/run`` was started on a clean clone of commit 8d9c023 with an empty HOME, its
processes marked to be the first that the kernel kills for memory, so that the route would survive.
The kernel killed the flow check's mbist session and the top's function checks::

    [17968.643487] Out of memory: Killed process 5302 (openroad.bin) ... oom_score_adj:1000
    make[1]: *** [Makefile:458: function-cfw_top] Killed
    ci rc=2 in 28 min

Every check that was not killed passed in that run: the slice's design, bench (16 of 16) and
mutants, the coverage of both levels, and both levels' early sign-off (sdc, constrained,
exceptions, placement). The two killed parts were then run again alone on the same clean clone,
one after the other::

    floorplan-check: all targets met but 1 listed as open
    ci-flow rc=0 in 17 min
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 1225 s
    function-cfw_top rc=0 at 38 min

``make ci-flow`` (the slice placed and stitched, the flow checks in all four modes, the chain check,
both early runs and the floorplan check) passed, with the slice's start utilization listed as open
as before, and the top's function checks (design, bench 16 of 16, mutants) passed. So every part of
``make ci`` passed on this commit, but ``.ci/run`` has not passed whole in one run here, and the lock
was not compared, since the clone had no lock beside it.
