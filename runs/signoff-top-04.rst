Full sign-off of the top of top-36 (signoff-top-04)
===================================================

``signoff run signoff/cfw_top.toml --record -j 5`` with every check, on top-36's layout (the current
RTL, final-09's views and GDS), signoff 1.6d, from a checkout whose sign-off configuration,
constraints and RTL equal commit 3ee2204's, with ``build`` pointing at a copy of top-36's
``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v`` and at the slice's results. A first start on
the copy as the flow wrote it stopped in the netlist reader on a net named as a cell (see top-36);
the copy's database was renamed as ``flow/net_names.tcl`` renames and the run started again at
20:17, beside the slice's full sign-off (signoff-19) and, until 20:36, the top's touch-up trial.

It had not ended when this was recorded. Checks reported by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, equiv, crossings, grid, lvs, bench (17 of 17),
       coverage, routing, macros, power, rtl, gatesim (24 of 24)
     - pass
   * - ir
     - fail, on its pending row alone: the drop passes at 1.45% on VDD (10.2 mV) and 1.87% on VSS
       (13.1 mV) against 2%, with the 49 bump sources, so the row ``cfw_top:ir`` had nothing under
       it; the row is removed

Timing, read from the check's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) before
the check reported, for func, shift and capture; mbist was still running:

::

    func, capture  setup  -65.8 ps at SS, u_dl_bus/g_slice[5].g_stage[1].u_stage/out_valid
                          into u_dl_bus/u_output/entry1[1]; +108.2 ps at TT, +163.0 ps at FF
    func           hold   -18.0 ps at SS, -16.8 ps at TT, -14.5 ps at FF (ring_pwdata[5] into
                          u_ring_ctrl/access_data[5] at FF)
    shift          hold   -59.2 ps at FF, scan_in[8] into link_last[3]/SI

These agree with the flow's own extraction after the repair stage (setup -65.82 ps, top-36). drc had
finished 12 of its 541 windows after about an hour. The clocks, electrical, slack, constrained,
mutants and the remaining checks had not reported.

Later in the run, before it ended:

* parasitics and corners pass;
* slack open (57 of 72 items): func, capture and mbist setup -65.82 ps at SS (339 of 11,949
  endpoints in func, 10.76 ns in all), hold -17.99 ps at SS (12 endpoints) and -14.55 ps at FF (43),
  worst ``ring_pwdata[12]`` and ``ring_pwdata[5]`` into ``u_ring_ctrl/access_data``, shift hold
  -59.17 ps at FF (44 endpoints) from ``scan_in[8]`` into ``link_last[3]/SI``;
* electrical open (1 of 25 items): 117 pins over the slew limit at SS, 92 at TT and 93 at FF, worst
  ``u_mbist_ctrl/u_status_sync/_174_/A`` at 0.99 ns against 0.32 ns; ``scan_lockup_11_end/Q`` at
  96.2 fF against 92.16 fF.
* constrained (33 of 33), exceptions and sdc (40 of 40) pass;
* drc had finished 163 of its 541 windows after 3 hours 11 minutes;
* mutants pass (2 of 2 items) after 3 hours 30 minutes; at 23:54 drc had finished 277 of 541
  windows and clocks had not reported.
