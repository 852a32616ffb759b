Building and checking Peony-CFW
===============================

Peony-CFW is built with OpenROAD-flow-scripts over its ASAP7 platform, driven by the repository's
``Makefile``. Each flow stage of each level is a make target, and each stage hashes the content of
its inputs, so that it runs again only when one of them changes. Build results go to ``build/``,
which you should make a link to a folder outside the checkout, because a full build holds tens of
gigabytes.

You need OpenROAD-flow-scripts with its ASAP7 platform (``FLOW_HOME``), OpenROAD, Yosys, Verilator,
Icarus Verilog and the installed ``signoff`` command, which is the project's sign-off.

Continuous integration
----------------------

CI runs ``.ci/run``, which checks that the tools are installed and then runs ``make ci``:

* ``signoff run --only lock,design,bench,mutants`` and ``signoff run --only coverage`` at both
  levels;
* the slice from synthesis through placement with its scan chains stitched, and the flow's checks
  in every mode (unconstrained endpoints, constraints that match nothing, illegal macros,
  unconnected supplies);
* the scan chain trace from port to port (``scripts/check_chains.tcl``);
* ``signoff run --early`` at both levels;
* the floorplan and scan targets on the placed slice and the flow settings
  (``scripts/check_floorplan.tcl``).

Layout targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it builds
   * - ``slice-place``, ``slice-cts``, ``slice-grt``, ``slice-drt``
     - The slice to placement, clock tree, global route and detailed route.
   * - ``slice-final``
     - Net renaming, filler cells and GDS of the routed slice, after the repair stage on the routed
       database. By default (``ECO=local``) that stage works on extracted parasitics in two
       sessions and changes no logic path. The first, under the flow's constraints, repairs setup
       by resizing cells, swapping Vt and swapping pins alone, to a 40 ps margin (10 ps up to eco-11), and then hold by
       buffers that keep 20 ps of setup, up to 1% of the instances (5% at the top), and leaves
       its changes unrouted. The second, under the
       shift constraints, repairs slew and load at their limits, puts a buffer straight ahead of
       each scan data input that has less than 3 ps of hold, and routes both sessions' changes
       around the existing wires. ``ECO=0`` leaves repair out. The stage's earlier forms,
       ``ECO=1`` and ``ECO=scan``, are kept in ``flow/retired/eco_forms.mk`` outside the build,
       and run with the Makefile of commit 68c654a. Extracted timing in both modes is reported before and after. The
       repair stage keeps its result as ``5_2_eco.odb``, and a touch-up stage of its own starts
       from it: it extracts the wires again, estimates every net by placement under them, so that
       a net that it changes is timed on an estimate rather than without its wire
       (``flow/eco_touch_rc.tcl``), repairs setup under the flow's constraints by resizing and
       swaps alone to 20 ps, and hold only below zero, routes its changes around the existing
       wires and reports timing in both modes again. ``ECO`` is
       read by the targets of both levels, so a top target given another ``ECO`` than the slice
       was built with rebuilds the slice's final stage too.
   * - ``slice-abstract``
     - The routed slice's LEF and its Liberty at SS, TT and FF, one corner a session, from
       ``sdc/cfw_slice_handoff_views.sdc``, which leaves out the input drivers and leaves
       ``test_mode`` free.
   * - ``slice-early-views``
     - The same views from the clock tree stage with ``test_mode`` at 0, so that the top can be
       placed while the slice routes. Give every top target ``SLICE_VIEWS=build/flow/cfw_slice/early``
       then, since the top's floorplan stage hashes the views that it was built with.
   * - ``top-place``, ``top-cts``, ``top-route``, ``top-final``
     - The top to placement, its own clock trees, route, and GDS with the routed slice's layout.
       ``top-final`` runs the slice's two repair sessions (``ECO=local``), whose first session
       starts with the top's clock step on the extracted wires: each sample stage column is
       delayed ahead of its tap until its registers meet the other core clock flops' mean over
       both corners, and port flops more than 38 ps from their clock's mean move to a leaf nearer
       it. Both sessions leave their changes unrouted, and every signal net of the top is then
       routed again on its guides, within 20 iterations, since a route of the changes around the
       old wires did not converge at the top. Nets that share a name with a cell are then renamed
       again by ``flow/net_names.tcl``, since the sessions' new buffers can give a net the name of
       a cell.
   * - ``top-abstract``
     - The top's LEF and Liberty at SS, TT and FF, timed with the routed slice's views whatever
       ``SLICE_VIEWS`` the layout was built with.
   * - ``views`` (the default goal)
     - The hand-off views of both levels in ``build/views/``: GDS, LEF, netlist, Liberty and SPEF
       at SS, TT and FF, the SDC of each mode, and a manifest of sizes, sha256 and source databases.
   * - ``pins``
     - The pin order tables of both levels from their final databases, written into ``doc/``.
   * - ``pictures``
     - The layout pictures in ``doc/``.
   * - ``signoff``
     - Both levels to GDS and their views, the full ``signoff run`` of each, then the netlist and
       chip checks.

Project checks
--------------

These cover what ``signoff`` does not measure. Each prints its progress and ends with a pass or fail
line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it checks
   * - ``netlist-checks``
     - Scan shift and capture through the 16 chip chains, the four-state reset with ``tck``
       stopped, and March C- BIST of the 30 SRAMs through the TAP, on the chip's netlists.
   * - ``netlist-faults``
     - Each netlist check on a faulty input, which it must fail.
   * - ``slice-gatesim``
     - The slice testbench on the slice's synthesized and final netlists, every run from three
       random starts and from all ones. It stands in for sign-off's gate-level check of the slice.
       ``SLICE_SYNTH_NETLIST`` and ``SLICE_NETLIST`` point it at other netlists.
   * - ``slice-gatesim-fault``
     - The same on a synthesized netlist with one inverted cell, which every run must fail.
   * - ``slice-chains``, ``top-chains``
     - The scan chain trace of each level.
   * - ``floorplan-check``
     - The floorplan and scan targets of the placed slice.
   * - ``chip-checks``
     - The top's floorplan, chain and routing layer check, static IR drop in scan shift, and flat
       timing of both levels in every mode at SS and FF. Each part runs even when an earlier one
       fails.
   * - ``check-faults``
     - Each chip check and the exception table on a faulty input, which it must fail.
   * - ``exception-table``
     - Every timing exception of both levels with the endpoints whose checks it changes, written
       into *Peony-CFW plan*. Name the run with ``RUN=``.
   * - ``exception-proofs``
     - ``bench-modes``, ``scan-proof`` and ``scan-proof-shift``, the checks that back the
       exceptions within one clock. ``exception-proof-faults`` runs the first two on faulty inputs.
   * - ``slice-paths``, ``slice-clocks``, ``top-holds``, ``top-clock-tails``
     - Reports of the worst paths, the clock arrivals and the hold paths of the placed levels.
   * - ``bumps``
     - Sign-off's supply feed points from the top's floorplan.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Contents
   * - ``rtl/``
     - Verilog of both levels, one module per file
   * - ``sim/``
     - Simulation models of the two SRAM macros and the clock gate cell
   * - ``model/``
     - Reference model used by the testbenches
   * - ``tb/``
     - Slice and top testbenches
   * - ``sdc/``
     - Constraints by level and mode (``func``, ``shift``, ``capture``, ``mbist``), and the flow's
       own
   * - ``flow/``
     - Settings and Tcl hooks over OpenROAD-flow-scripts
   * - ``scripts/``
     - The floorplan and settings checks, the scan chain check, the chip checks, path reports, the
       layout pictures, the hand-off views and the pin order tables
   * - ``designs/``, ``signoff/``
     - Design descriptions and sign-off configuration of both levels
   * - ``runs/``
     - Table of runs and records of the deciding ones
   * - ``tests/``
     - Netlist checks (``tests/netlist/``) and the writers of the checks' faulty inputs
       (``tests/cases/``)
