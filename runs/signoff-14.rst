Slice sign-off on the mended RTL (signoff-14)
=============================================

``signoff run signoff/cfw_slice.toml -j 4 --record`` with every check but the function checks
(bench, mutants and coverage, which ran in tests-02 on the same RTL and benches) and the gate-level
group (gatesim, power and ir, started beside it with ``-j 2`` and its own ``--out``), on the slice of
final-06 (commit 3e5bf0b, the checkout at f607e97), signoff 1.6d.

A first start at 09:55 was stopped: a make of the top with ``ECO=0`` rebuilt the slice's final stage
without the repair stage while it read the layout. The repair stage was run again from the kept
router database and reproduced eco-09 to the figure (517 and 563 nets, the same violation counts,
setup +5.77 ps and hold -7.69 ps in its own report), and this run started on that result.

Timing
------

Setup and hold are met in every mode at every corner. The only item that fails in the slack check
is the pending row ``cfw_slice:slack``, under which nothing fails any more, and which is removed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +5.8 / +109.5 / +154.7
     - +0.7 / +4.1 / +0.8
   * - shift
     - +1,748.8 / +1,841.8 / +1,897.8
     - +3.1 / +4.1 / +0.8
   * - capture
     - +5.8 / +111.1 / +155.0
     - +3.1 / +4.1 / +0.8
   * - mbist
     - +5.8 / +109.5 / +154.7
     - +0.7 / +4.1 / +0.8

The worst setup path at SS runs from ``u_queue_mgr/g_queue[10].valid`` into
``u_queue_mgr/g_queue[8].settle[1]``. Against signoff-13 (eco-08, the RTL before the mends), setup
went from -8.1 ps at one clock gate enable to +5.8 ps, and hold from +1.5 to +0.7 ps. Paths that
touch the SRAMs are estimates, since their timing views are typical only.

Checks
------

The run had not ended when these figures were taken. Reported by then:

* pass: lock, design, size, structure, placement, grid, equiv (scan_en at 0), crossings, lvs (metal
  and vias traced to the cells' pins, SRAMs as their LEF pins), macros, parasitics, electrical,
  corners and routing;
* fail: slack, only on the stale pending row;
* not applicable: antenna, frozen and rebuilt;
* not reported: drc (70 of its 75 windows had run), clocks, sdc, constrained, exceptions, rtl,
  levels, goals, faults and record, so ``runs/signoff.csv`` was not renewed;
* the gate-level group (gatesim, power and ir), started again beside it as the ``tool:`` row asks,
  was stopped while still building its netlist simulation, before any result, to leave the
  machine to CI.
