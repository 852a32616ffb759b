Hold buffers of the top's ports brought into the core, and the shift session
=============================================================================

The clock tree of ``top-12`` was built again (a tap a column), and before legalisation the repair
now moves each cell that it left outside the core beside the first cell that it feeds inside it.
That brought 847 cells in, the hold buffers of the MAC inputs over the slices among them, and
legalisation passed::

    [INFO RSZ-0032] Inserted 1052 hold buffers.
    cts: 847 cells moved from outside the core beside the cells they feed
    worst slack max 0.00
    worst slack min -61.06

The clock tree stage then ran its shift session (``flow/mode_hold.tcl`` with the top's shift
constraints of commit f1f792f), which found 480 endpoints and met hold at the 10 ps margin with 494
buffers. Without the new bounds on the functional crossings into scan flops' D pins, ``top-09``
read -334.6 ps there, from ``tck`` registers into the core synchronizers::

    shift hold: before repair
    worst slack min -121.83
    [INFO RSZ-0046] Found 480 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 494 hold buffers.
    shift hold: after repair
    worst slack min 10.00

Each mode's own constraints on the final database of the stage, with placement parasitics and
propagated clocks, both corners in one session, give:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, ``top-09``
     - Hold, ``top-09``
     - Setup, this run
     - Hold, this run
   * - func, capture, mbist
     - met
     - -112.6 ps
     - -135.6 ps (274 endpoints)
     - +10.0 ps
   * - shift
     - met
     - -334.6 ps
     - -873.2 ps (3 endpoints)
     - +10.0 ps

Both setup misses are new to this stage's database and not to the tree:

* In func, capture and mbist the misses are the MAC inputs into the slices and ``sample_in`` into
  its first stage. The shift session's repair ran without the flow's list of cells that must not be
  used, so it took delay cells (``HB4xp67``, 111 ps at SS on ``mac_tx_tready[3]``), and it timed
  setup only at the 10 ns shift period. The shift session now keeps the flow's list (``top-18``).
* In shift the misses are ``scan_en`` into the TAP's falling-edge registers. Placement buffered
  ``scan_en`` as a chain of 20 ``BUFx5`` and ``BUFx3``, about 50 loads each, 2.46 ns at SS, since
  the flow's constraints leave its setup out. Half the shift period, less the 2.5 ns input delay,
  leaves it too little. That stays open.

The skew of the tree is that of ``top-12``: the port registers 35.0 ps from their mean at SS and
46.3 ps at FF, against 42.7 ps.

Not checked: the scan enable and IR checks on this database, and flat timing.
