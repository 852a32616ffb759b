Chip checks on the final data
=============================

``make chip-checks FLAT_JOBS=1 THREADS=2`` ran on the final databases, netlists and parasitics of
``final-01`` and ``final-top-01``, with the checks of commit 2212608, beside the sign-off runs.
The floorplan check ran first, then the shift-mode IR drop, which failed; make stopped there, so
flat timing ran on its own after it (``make flat-sta``). The chip-checks target now runs every
check whatever the earlier ones give (commit 4819f21).

Top floorplan, chains and routing layers (``scripts/check_top_floorplan.tcl``): every target
met. Among its lines::

    top-floorplan-check: pass utilization 16.3% of the core outside the slices, at most 60%
    top-floorplan-check: pass SLVT 19.1% of the top's 29105 cells, at most 28%
    top-floorplan-check: pass SLVT 21.7% of the chip's 555527 cells, at most 28%
    top-floorplan-check: pass chip chains of 6908 to 6915 flops, 0.10% apart, at most 5%
    top-floorplan-check: pass channel u_slice0 to u_slice1 8.208 um, plan 8.2 um, in one row
    top-floorplan-check: pass top signal wires over the slices on M6 and M7 only (0 nets below)
    top-floorplan-check: pass slice signal wires on M5 or below, 1962502 shapes (0 nets above)
    top-floorplan-check: all targets met

Static IR drop in scan shift (``scripts/ir_shift.py``), the slice fed at its supply pins, the top
at the 49 VDD and 49 VSS bumps of ``signoff/cfw_top.bumps.toml``, routed parasitics::

    ir-shift: pass slice VDD worst drop 0.50 mV, 0.072% of 0.70 V, at most 0.4%, at u_desc_sram/u_macro
    ir-shift: pass slice VSS worst drop 0.54 mV, 0.077% of 0.70 V, at most 0.4%, at u_desc_sram/u_macro
    ir-shift: slice: 21.678 mW in shift, each of six instances
    ir-shift: FAIL top VDD worst drop 47.09 mV, 6.727% of 0.70 V, at most 2.0%, at u_slice5
    ir-shift: FAIL top VSS worst drop 53.67 mV, 7.667% of 0.70 V, at most 2.0%, at u_slice5

The top's drop is about twice that of a stand-in top in an earlier development run (2.7% and
3.8%), and the routed top has VDD-to-VSS shorts (run ``signoff-top-01``), so the figure waits on a
clean route before the grid is judged.

Flat timing of both levels (``scripts/flat_sta.py``, the slice's netlist and SPEF read for each of
the six copies), one sta session a mode and corner. In func and mbist mode the first run ended in
a segmentation fault: an output port (``scan_out[13]``, unclocked in those modes) was looked up as
a pin, and ``get_fanin`` on the empty list crashed sta. The script now traces a port from the port
(commit 2a25d3f), and those four sessions were run again:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (failing endpoints)
     - Hold (failing endpoints)
   * - func
     - SS
     - -532.1 ps (4,013)
     - -292.9 ps (8,606)
   * - func
     - FF
     - -207.9 ps (23)
     - -191.9 ps (26,098)
   * - shift
     - SS
     - -1,390.4 ps (3)
     - -483.9 ps (15,304)
   * - shift
     - FF
     - -968.1 ps (3)
     - -323.4 ps (31,399)
   * - capture
     - SS
     - -687.8 ps (8,291)
     - -480.8 ps (12,397)
   * - capture
     - FF
     - -509.5 ps (29)
     - -299.0 ps (29,889)
   * - mbist
     - SS
     - -532.1 ps (4,013)
     - -292.9 ps (8,606)
   * - mbist
     - FF
     - -207.9 ps (23)
     - -191.9 ps (26,098)

No session found an unconstrained endpoint or an unannotated driver with loads; in func and mbist,
3,462 endpoints are held by the mode (registers behind the clock gates that ``test_mode`` keeps
shut). In func at SS, 4,013 endpoints fail setup here against 124 in the top's sign-off with the
slices' views (run ``signoff-top-01``), since the flat run also times the paths inside the slices;
the worst there (-606.1 ps, from the scan inputs) is not the worst here (-532.1 ps).
