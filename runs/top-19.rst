The top's clock tree stage with the new hold steps
==================================================

The clock tree stage of commit 9ab2390 (a tap for each sample stage column, the repair steps of
``top-18`` in both sessions, the shift constraints of f1f792f) ran on the placement of ``top-12``::

    make SLICE_VIEWS=/var/cache/peony/views_early THREADS=4 top-cts

The tree is that of ``top-12``. In the functional session the scan inputs were given their buffers
in ten rounds (two stayed under the margin), repair then held ``u_sample_in/q[247]/D`` at -50.1 ps,
one of the ``sample_in`` inputs, and stopped below its cap. The cells brought into the core
legalised, and the shift session met hold::

    hold: round 0, 373 scan data inputs under 10 ps of hold given a buffer each
    hold: round 9, 2 scan data inputs under 10 ps of hold given a buffer each
    [INFO RSZ-0046] Found 2916 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 979 hold buffers.
    hold: 847 cells moved from outside the core beside the cells they feed
    worst slack max 0.00
    worst slack min -50.11
    shift hold: before repair
    worst slack min -121.83
    [INFO RSZ-0046] Found 413 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 892 hold buffers.
    hold: 268 cells moved from outside the core beside the cells they feed
    shift hold: after repair
    worst slack min 10.00

Each mode's own constraints on the stage's database, read with placement parasitics and propagated
clocks, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``top-09``, setup / hold
     - ``top-15``, setup / hold
     - this run, setup / hold
   * - func
     - met / -112.6 ps
     - -135.6 / +10.0 ps
     - -52.3 ps (113 endpoints) / +10.0 ps
   * - capture, mbist
     - met / -112.6 ps
     - -135.6 / +10.0 ps
     - -52.3 ps / +10.0 ps
   * - shift
     - met / -334.6 ps
     - -873.2 / +10.0 ps
     - -873.2 ps (3 endpoints) / +10.0 ps

Hold is met at the 10 ps margin in every mode read. The functional session ends with setup met, so
the functional misses come from the shift session's buffers, which it times at the 10 ns shift
period only. They are inputs whose hold at FF and setup at SS leave little room: ``mac_tx_tready``
into the six slices (``mac_tx_tready[5]`` passes one hold buffer of 34 ps and its input buffer of
31 ps, against about 25 ps between its 340 ps input delay and the slice's setup at SS),
``local_ul_tvalid`` into the uplink input stage's clock gates, ``local_dl_tready`` and
``sample_in``. The shift misses are ``scan_en`` into the TAP's falling-edge registers, through the
20-stage chain that placement built (``top-15``).

The clock groups are those of ``top-12``:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, after repair
     - SS
     - FF
   * - the top's port registers (limit 42.7 ps)
     - 35.0 ps from their mean
     - 46.3 ps from their mean
   * - sample stages (limit 42.7 ps)
     - 18.7 ps
     - 28.8 ps
   * - slice-facing flops
     - skew 109.5 ps, 59.9 ps from their mean
     - skew 59.8 ps, 40.8 ps from their mean
   * - the six slice pins, skew
     - 27.5 ps
     - 26.4 ps

The shift constraints' bounds on the crossings into scan flops' D pins rest on ``scan_en``
reaching every SE pin, and the scan enable check passes on this database (the top's part of
``make scan-enable``, run on its own since there is no routed slice database)::

    scan-enable: pass top: scan_en reaches 9633 scan flops, 44 clock gates and 6 slices through buffers, and 0 other pins; the 16 scan inputs reach 16 scan data pins

Sign-off's early run on this database (``signoff run signoff/cfw_top.toml --early``, with the early
views copied where the configuration names the routed slice's) passes constrained, exceptions and
sdc in all four modes. In its shift timing the new bounds select 47 endpoints into ``core_clk``, 33
into ``ring_clk`` and 32 into ``tck`` (the 32 first stages of ``u_mbist_ctrl/u_status_sync``), and
it lists none of them among the exceptions inside one clock::

    PASS  constrained  33 of 33 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 374 s
    PASS  sdc          40 of 40 items passed, 377 s

Not run: the shift IR check and flat timing. The exception table in *Peony-CFW plan* was not
written again, since it reads final databases. The slices were timed by the early views, whose
clock latency the closing notes put about 40 ps over the routed slice's; the balance was not
corrected for it.
