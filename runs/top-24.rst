Scan enable tree at the top's placement
=======================================

The top was synthesized and placed on the slice's early views (written after its clock tree), at
3 threads, with the fan-out trees of ``scan_en`` and ``test_mode`` that placement now builds after
its global placement::

    make THREADS=3 SLICE_VIEWS=/var/cache/peony/early_views top-place

Until now placement's repair buffered ``scan_en`` as a chain of 20 ``BUFx5`` and ``BUFx3``, about 50
loads each and 2.46 ns at SS, since the flow's constraints leave its setup out. Shift setup then
missed by 873.2 ps at the TAP's falling-edge registers (``top-15``, ``top-19``). The new hook takes
out the buffers that timing-driven placement gave each net, halves the sinks across the wider side
of their spread down to 32 sinks within 60 um, puts a buffer at each part's centre with a repeater
every 80 um on the way, and marks the trees' nets so that repair leaves them alone::

    tree: scan_en had 222 buffers from placement
    tree: scan_en reaches 9683 sinks through 1076 buffers, 28 of them repeaters, on 1077 nets kept from repair
    tree: test_mode had 4 buffers from placement
    tree: test_mode reaches 9 sinks through 19 buffers, 5 of them repeaters, on 20 nets kept from repair

The 9,683 ``scan_en`` sinks are the top's 9,633 scan flops, 44 clock gates and the six slices' pins.
Repair after the trees fixed 7 other nets with 9 buffers and met setup (``worst slack max 0.00``).

Shift timing of the placed database, with ideal clocks and the shift constraints:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` into
     - Setup slack
     - Path at SS
   * - the TAP's falling-edge registers (``u_tap/tdo_data``, ``u_tap/tdo_enable``)
     - +1,761.4 ps
     - 410 ps
   * - the slices' ``scan_en`` pins
     - +5,558.0 ps (``u_slice4``)
     - 867 ps, 18 buffers
   * - the rest of the top's scan flops
     - +6,732.0 ps or more
     -

Hold from ``scan_en`` in shift is +201 ps or more at FF with ideal clocks.

The flow check failed as before on the 12 slice reset pins that no mode constrains
(``u_slice*/core_rst_n``, ``u_slice*/ring_rst_n``, ``flow:top_constrained``), in every mode.

The scan enable check (the top's part of ``make scan-enable``) and the chain check pass on the
placed database::

    scan-enable: pass top: scan_en reaches 9633 scan flops, 44 clock gates and 6 slices through buffers, and 0 other pins; the 16 scan inputs reach 16 scan data pins
    chains: pass, 16 chains, segments of 602 to 603 flops

The figures with the clock tree are in ``top-25``.
