First sign-off checks of the routed slice
=========================================

Two partial ``signoff run`` calls on the slice of ``final-01`` (its GDS and final database) ran
side by side at the end of the session, one with the timing checks and one with the layout checks.
They are not the full run, and the checks that had not ended when the session stopped are not
listed. The items behind the failures were not read.

::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  macros       11 of 11 items passed, 82 s
    FAIL  lvs          6 of 7 items passed, 266 s
    ERROR power        0 of 1 items passed, 1022 s
    ERROR ir           0 of 1 items passed, 1022 s
    N/A   antenna      the kit has no antenna rules
    PASS  parasitics   3 of 3 items passed, 659 s
    FAIL  electrical   13 of 25 items passed, 661 s
    PASS  corners      17 of 17 items passed, 665 s

Not finished in the session: drc, routing, slack, clocks, constrained, exceptions and sdc of these
runs, and every check of the function, equivalence and structure groups on the routed slice.
