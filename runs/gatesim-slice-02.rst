Slice testbench on the slice's netlists
=======================================

``make slice-gatesim`` of commit 8f36749 ran the slice testbench on the first pass's synthesized
netlist (``1_2_yosys.v``) and final netlist (``6_final.v`` of ``final-01``), the netlists of
``signoff-03`` and ``gatesim-slice-01``. It ran on three threads and passed in 530 s. The
summary file names the inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - synthesized netlist
     - 9b9d9809319b389966b68efeb6077b5a30560a085cae63a696190bea1012a349
   * - final netlist
     - fa46f4657c2c502b001e9ee8d744f4eef3b9b089ea2d7e940cef30d7ee6eee09
   * - ``tb/cfw_slice_tb.sv``
     - 923930e9bfec8622fce06d13257b9ddd7222dd037a67bfdeb020637ea33973a4
   * - ``tests/netlist/clock_probe.sv``
     - 4ea1fe1b15edd3225dea4aa8605c3ff7080d844997e975fa955520c04112d95f

Cause and fix
-------------

Run gatesim-slice-01 found that Verilator 5.046, in sign-off's gate-level build, evaluates the ring
node's node-number compare only at time 0, so the first register access over the ring gets no
response. With the core clock's half period written as a constant, the generated code evaluates
the compare and every run passes. Sign-off's check is not worked round, and it stays a tool row in
``signoff/pending``. This check stands in for it: the same bench, the same twelve runs and the same
four starts (seeds 1 to 3 and all ones, with the plusargs that sign-off gives), on each netlist with
the kit's cell models. The bench takes the constant from ``CORE_PERIOD_NS`` when it is defined and
stops when ``+period_ns`` differs from it. Without the define it is unchanged.

The same fault shows in this check's own build, which keeps the hierarchy and uses other cell
models. Built without the define, all 96 runs on the two netlists fail, each first at a ring
access, and the workload run on the synthesized netlist prints what sign-off's run printed (390
errors in 161,877 cycles)::

    [4443.3 ns] ERROR: ring: write of 108 got no response
    clock_probe: 161877 rising edges, last at 138242531 ps, periods 854 to 854 ps, digest d9d5327ae3f80d9f

The check shows that the constant changes nothing in the bench before it builds a netlist. The RTL
bench, built with and without the define, prints the same lines in all 48 runs, including the
probe's count, periods and digest of every ``core_clk`` edge. The constant build stops at a
different period::

    slice_gatesim: period: with CORE_PERIOD_NS=0.853333 the RTL bench prints the same lines as with +period_ns alone in all 48 runs (48 pass)
    slice_gatesim: period: the constant build refuses +period_ns=0.853334
    slice_gatesim: period: core_clk steps 854 ps in every RTL run
    [0] %Fatal: cfw_slice_tb.sv:91: Assertion failed in cfw_slice_tb: core period 0.853334000 ns from +period_ns differs from CORE_PERIOD_NS 0.853333000 ns

Sign-off's own runs of the bench, which leave the define out, were made again on the bench of
8f36749: ``signoff run signoff/cfw_slice.toml --only design,bench -j 3`` passed 14 of 14 and 16 of
16, the bench in 324 s.

Results
-------

::

    slice_gatesim: synth: 48 of 48 runs pass
    slice_gatesim: final: 48 of 48 runs pass
    slice_gatesim: PASS in 530 s

Every gate-level run shows ``core_clk`` at 854 ps, the RTL runs' period. Of the 96 gate-level logs,
92 print exactly what the RTL run from the same start prints, with the same frame counts, cycle
counts, PTP residences and figures (``line_gbps`` 25.000 in every workload run). The other four are
the stuck-cell BIST runs on the final netlist, which name the SRAMs by their flattened paths
(``g_bank[0].u_sram/u_macro``) and in another order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's gatesim, gatesim-slice-01
     - This check without the define
     - This check
   * - Runs that pass, synthesized netlist
     - 0 of 48
     - 0 of 48
     - 48 of 48
   * - Runs that pass, final netlist
     - 0 of 48
     - 0 of 48
     - 48 of 48
   * - ``core_clk`` period in every run
     - 0.854 ns (sign-off's probe)
     - 854 ps
     - 854 ps
   * - Build, synthesized and final netlist
     - 350 s and about 330 s, compiled at ``-O1``
     - 92 s and 101 s
     - 87 s and 94 s
   * - Time of the whole check
     - 1,015 s
     - not run as a check
     - 530 s

The build times include the C++ compile at ``-O0`` on three jobs. The RTL builds took 43 s and
34 s, and the runs 180 s, 153 s, 217 s and 206 s of simulator time for the variable RTL, constant
RTL, synthesized and final builds (the longest ``gates`` at 10.1 s). The runs without the define
come from a scratch build of the same files with the define left out, run once for this record.

Bad input
---------

``make slice-gatesim-fault`` wrote the synthesized netlist with ``u_egress/_5047_``, the inverter
that drives ``mac_tx_tvalid``, changed to a buffer, and required the check to fail. All 48 runs
failed at the power-up flush, and the target passed in 570 s::

    gatesim_fault: u_egress/_5047_ changed from INVx1 to BUFx2, which inverts its output
    slice_gatesim: inverted test=workload from seed1: FAIL [5.1 ns] ERROR: mac_tx_tvalid high in reset, cycle 6 (12.7 s)
    slice_gatesim: inverted: 0 of 48 runs pass
    slice_gatesim: FAIL 48 of 48 runs fail

The target of commit 8f36749 required only ``0 of 48 runs pass``. It now also requires 48 misses
that name ``mac_tx_tvalid``, which the log above meets. That line was checked against this log and
the target was not run again.

Not checked
-----------

Sign-off's gatesim check was not run again. It still fails as in gatesim-slice-01, and its own flat
model of the netlists (cells from their Liberty functions) is not what this check simulates. The
netlists carry no delays, so these runs judge function, not timing. Verilator has no unknown
values, so the random and all-ones starts stand in for X. Power, IR, coverage and mutants were not
run.
