Two taps with the new hold steps
================================

The tree of ``top-17`` (two taps a sample stage column) was built again with the repair steps of
commit 80d86dd in both repair sessions: scan data inputs that miss hold get a buffer straight ahead
of each, a round at a time, before the repair, and the cells left outside the core are brought in
beside the cell they feed. The shift session also keeps the flow's list of cells that must not be
used. In the functional session the scan inputs were met in seven rounds, and hold repair then
held ``u_sample_in/q[230]/D`` at -64.3 ps, an input that setup at SS and hold at FF squeeze, and
reached its cap::

    hold: round 0, 349 scan data inputs under 10 ps of hold given a buffer each
    hold: round 6, 8 scan data inputs under 10 ps of hold given a buffer each
    [INFO RSZ-0046] Found 2936 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4694 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    hold: 770 cells moved from outside the core beside the cells they feed
    worst slack min -31.83

The shift session met hold and legalised::

    shift hold: before repair
    worst slack min -214.71
    [INFO RSZ-0046] Found 1643 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    shift hold: after repair
    worst slack min 10.00
    worst slack max -691.95

Four scan inputs stayed under the margin through all ten rounds of the shift session and were met
by the repair after them.

Each mode's constraints on the stage's database, as in ``top-15``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, capture, mbist
     - -113.3 ps (9 endpoints)
     - +9.1 ps
   * - shift
     - -691.5 ps (3 endpoints)
     - +9.1 ps

The functional misses are ``mac_tx_tready`` into the six slices and ``local_ul_tvalid`` into the
uplink input stage's clock gates. ``mac_tx_tready[2]`` passes five hold buffers, two from the
functional session and three from the shift session, 160 ps in all at SS. Its budget (a minimum
input delay of 0 and a maximum of 340 ps from the top's mean, against the slice's view) leaves
hold at FF and setup at SS little room between them, and the shift session, which times setup at
the 10 ns shift period only, adds delay that the functional modes cannot take. The shift misses
are ``scan_en`` into the TAP's falling-edge registers, as in ``top-15``. The port registers stand
42.6 ps (SS) and 31.0 ps (FF) from their mean, as in ``top-17``.

Not checked: the scan enable and IR checks on this database, and flat timing.
