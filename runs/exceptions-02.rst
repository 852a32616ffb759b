Checks behind the timing exceptions within one clock
====================================================

Run ``exceptions-01`` left every exception that changes paths within one clock open, with neither a
proof nor a bench assertion: the case analysis on ``test_mode``, ``scan_en`` and ``bist_run``, the
setup false path to ``scan_out`` at both levels, and the flow's setup false path on scan inputs. The
top's constraints have since gained setup false paths to the scan data pins within each clock (func,
capture and mbist) and, in its flow constraints, a setup false path from ``test_mode`` and
``scan_en``. This run adds three checks and names in the exception table the one that backs each
exception. The databases are the slice placed from commit 62b0482 (``3_place.odb``) and its clock
tree stage (``4_cts.odb``). There is no placed or routed top on the build machine.

Bench assertions
----------------

``make bench-modes`` builds each level's testbench in Verilator with C++ at ``-O0`` (44 s for the
slice, 37 s for the top) and a checker bound to the slice and to the top, then runs every run of
the bench, three at a time. Both benches pass in 137 s::

    bench-modes: cfw_slice test=bist: pass, 9831 core edges, BIST sequences by slice 1, 0 ended by a test reset (1.5 s)
    bench-modes: cfw_top test=r4: pass, 16804 core edges, BIST sequences by slice 2 2 2 2 2 2, 6 ended by a test reset (11.8 s)
    bench-modes: runs pass: cfw_slice 12 of 12, cfw_top 11 of 11
    bench-modes: PASS in 137 s

A first version held ``bist_run`` to 1 at every slice from ``bist_start`` to ``bist_done`` without
exception and failed the top's ``r4`` run, which applies a test reset in the middle of a BIST by
design. The top's checker therefore counts a sequence that a test reset ends apart, and any other
fall of ``bist_run`` still fails. ``make bench-modes-fault`` adds ``tests/cases/bench_mode_fault.sv``,
which forces a pin part-way through a run, and all five runs fail on their pin::

    bench-modes: cfw_slice test=latency,mode_fault=test_mode: FAIL mode-check: FAIL cfw_slice_tb.dut.mode_check: test_mode is 1 in a functional run at 1707.6 ns (0.3 s)
    bench-modes: cfw_slice test=bist,mode_fault=bist_run,mode_fault_cycle=500: FAIL mode-check: FAIL cfw_slice_tb.dut.mode_check: bist_run is 0 during the BIST sequence at 2059.4 ns (0.5 s)
    bench-modes: cfw_top test=latency,mode_fault=test_mode: FAIL mode-check: FAIL cfw_top_tb.dut.mode_check: test_mode is 1 in a functional run at 1707573 (1.4 s)
    bench-modes: FAIL runs pass: cfw_slice 0 of 3, cfw_top 0 of 2

Scan proofs
-----------

``make scan-proof`` traces the database in OpenROAD and reads the scan cells' functions from the
slow Liberty. On the placed slice and on its clock tree stage it passes in under 10 s::

    scan-proof: Liberty SDFHx1_ASAP7_75t_L: next_state "(!D * !SE) + (!D * !SI) + (SE * !SI)" reads D alone while SE is 0 and SI alone while SE is 1
    scan-proof: pass cfw_slice: 17882 scan flops with SE from scan_en, 253 clock gates with the test enable from scan_en and 5 from test_mode with ENA, 18 lockup latches, 18 scan data loads of 34 scan inputs and lockups, 16 scan outputs, 0 blocks, 0 failures; 6 scan cells read in Liberty

``make scan-proof-fault`` writes a copy of the placed slice with one scan flop's SE behind an
inverter and one functional clock gate's test enable moved to ``test_mode``
(``tests/cases/scan_proof_fault.tcl``), and the proof fails on both::

    scan-proof: FAIL scan_en reaches bist_run_q$_SDFF_PP0_/SE inverted
    scan-proof: FAIL u_local_dl/g_entry\[0\].u_gate/u_icg takes SE from port test_mode and ENA from u_local_dl/_9310_/Y

The same target then reads the placed slice with a copy of the low-Vt sequential Liberty in which
``SDFHx1_ASAP7_75t_L`` reads SI while SE is 0 (``tests/cases/scan_liberty_fault.py``), and the proof
fails on that cell alone::

    scan-proof: FAIL cfw_slice: SDFHx1_ASAP7_75t_L next_state "(!D * !SE * !SI) + (!D * !SI) + (SE * !SI)" reads SI or ignores D while SE is 0

``make scan-proof-shift`` reads the slice with the shift constraints and asks for the setup slack of
every scan flop's SI and SE pin and every clock gate's SE pin. It fails on both slice databases
with the same count, in 22 s::

    scan-proof-shift: 34860 of 36022 pins timed for setup; 1162 untimed: 1152 of registers below the SRAM bypass gates that test_mode holds open, 5 test enables of those gates, which test_mode holds at 1, 5 scan data pins that a bypass register launches, 0 others
    scan-proof-shift: FAIL cfw_slice: 1162 of 36022 scan data and enable pins have no setup check in shift

OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, and in shift
``test_mode`` holds both enables of the five SRAM bypass gates at 1. Their 576 registers then have
no clock, so their SI and SE pins have no check (1,152 pins). The five further SI pins belong to the
flops that follow a bypass register on a chain (``u_local_read/g_bank_data[0].data[54]`` after
``g_bank[0].u_sram/bypass_data[13]``, and four more): the stopped clock leaves these hops without a
launch. The gates' own SE pins are constant in shift. The miss stands in ``signoff/pending`` as
``flow:scan_proof_shift``, and the flow's setup false path on scan inputs is not backed. Sign-off
times registers behind such gates, so the trap is in the project's own shift timing and in the
flow's repair, not in sign-off's.

Both proofs fail at the top, whose database is missing. ``make exception-proofs`` runs the three
checks and ``make exception-proof-faults`` the two fault cases, and on the placed slice they end::

    exception-proofs: FAIL scan-proof scan-proof-shift
    exception-proof-faults: all pass

``scan-proof`` fails there on the top alone. None of these targets is in ``make ci``, and
``make -n ci`` and ``make -n signoff`` print the same commands as before.

Exception states
----------------

The exception table now names the backing check in its State column. It was run on the placed
slice alone into the build folder, where all five sessions passed; ``doc/exceptions.rst`` was not
regenerated, since it needs the final databases of both levels, which are not on the build machine.
The run also found the generator stopping on the slice's flow constraints, which unset ``scan_en``
and ``test_mode`` in one command, and it now takes a case analysis off its record when all its pins
are unset. ``make exception-fault`` on the placed slice still fails as it must::

    exceptions: FAIL cfw_slice: cfw_slice_func_fault.sdc:81 matches nothing in any mode

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Modes
     - exceptions-01
     - exceptions-02
   * - ``test_mode`` and ``scan_en`` held at 0
     - both
     - func, mbist
     - open
     - backed by ``make bench-modes``
   * - ``bist_run`` held at 1
     - slice
     - mbist
     - open
     - backed by ``make bench-modes``
   * - ``test_mode`` held at 1, ``scan_en`` held at 0
     - both
     - capture, shift
     - open
     - open: the tester's protocol is not checked, and shift fails ``make scan-proof-shift``
   * - Setup false path to ``scan_out``
     - slice
     - func, capture, mbist
     - open
     - backed by ``make scan-proof``
   * - Setup false path to ``scan_out``
     - top
     - func, capture, mbist
     - open
     - open: no placed top
   * - Setup false paths to the scan data pins within each clock
     - top
     - func, capture, mbist
     - not in the table
     - open: no placed top (capture also rests on the tester's protocol)
   * - Setup false path from ``test_mode`` and ``scan_en``
     - top
     - flow
     - not in the table
     - open: no placed top
   * - Setup false path to the scan inputs
     - both
     - flow
     - open
     - not backed: 1,162 of 36,022 slice scan pins untimed in shift

Not checked: the bench assertions run on the RTL alone, not on netlists. The tester's protocol in
capture and shift has no check, and ``make scan-proof-shift`` has failed only, never passed. The shift sessions use ideal clocks on
both databases. Neither scan proof has run on the top, and ``doc/exceptions.rst`` still holds the
tables of ``exceptions-01``.
