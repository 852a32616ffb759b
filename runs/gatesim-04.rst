Sign-off's gate-level check tried again on eco-06's netlists
============================================================

The tool row for the slice's gate-level check was tried again with the installed signoff 1.6d on the
synthesized and final netlists of eco-06 (commit c29552f, the clone that ran signoff-11)::

    signoff run signoff/cfw_slice.toml --only gatesim -j 4

It ran for 1,493 s and ended SIGNOFF PARTIAL, with gatesim open: 0 of 24 items passed. Every run
on both netlists fails as before: in the register test every ring read gets no response, from the
first, and the watchdog ends the run::

    [4435.3 ns] ERROR: ring: read of 000 got no response
    [4435.3 ns] ERROR: register ID (000) reads 00000000, expected 43460301
    ...
    [102479.6 ns] ERROR: watchdog: run registers still going after 120000 cycles

The check reports the clock gate as simulated by the project's own model (ICGx1_ASAP7_75t_R). The
tool row stands, with ``make slice-gatesim`` in its place.
