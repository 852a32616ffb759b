Gate-level runs of the slice
============================

``signoff run signoff/cfw_slice.toml --only gatesim -j 3`` ran on the slice's synthesized netlist
(``1_2_yosys.v``) and final netlist (``6_final.v`` of ``final-01``), the netlists of
``signoff-03``, once with the benches of commit f9001e3 and once with those of commit d0ebcb3. Both
runs end ``OPEN  gatesim  0 of 24``: all 96 runs (12 runs from four starts on two netlists) fail,
each at the first register access over the ring. ``signoff run ... --only bench`` on the RTL with
the benches of d0ebcb3 passed 16 of 16 in 302 s, and ``--only design`` passed 14 of 14.

Ring node compare evaluated only at time 0
------------------------------------------

The ring node takes a request when its first flit carries the node's number. In the netlists this
compare is one cell, ``u_ring_node._1375_``, whose net is ``n_so69042`` in the synthesized netlist
and ``n_so74555`` in the final one. The bench ties ``slice_id`` to 3, so the net depends on
``ring_in_data`` alone, which the bench's ring driver writes through a virtual interface. Verilator
5.046, as the gate-level check builds it, assigns that net only in the settle functions that run at
time 0. No function of its evaluation loop assigns it, so it keeps its time-0 value of 0. The node
then forwards the request, its ``taking`` register never sets, and the access times out:

::

    flat.sv     assign n_so69042 = ((n_so69039 & n_so69040) & n_so69041);  // u_ring_node._1375_
    obj/        n_so69042 assigned only in ___stl_sequent__TOP__cfw_slice_tb__79 (synthesized)
                n_so74555 assigned only in ___stl_sequent__TOP__cfw_slice_tb__88 (final)
    trace       31.300 ns  ring_in valid 1, data 5880 (node 3), bit compares 111, n_so69042 0
    run log     [4443.3 ns] ERROR: ring: write of 108 got no response

The trace comes from a debug build of the same netlist and bench with a print at each ``ring_clk``
edge. In a copy of the bench in which only the core clock's half period is written as the constant
``0.853333 / 2.0`` instead of ``core_period / 2.0``, the same period, the generated code evaluates
the compare in its loop, and all 48 runs pass on each netlist. Neither the netlists nor the RTL
nor the bench's ring driver is at fault: the simulator schedules this net wrongly in the
gate-level build. That copy avoids the fault without mending it, so it was not kept, and the item
stands in ``signoff/pending`` as a tool row. Until the simulator is corrected, the RTL runs and the
``equiv`` and ``rtl`` proofs stand in for the gate-level runs.

Outputs judged before the power-up reset
----------------------------------------

In 24 runs (the synthesized netlist from seeds 2 and 3) the bench also failed in cycle 1, for
example ``[1.3 ns] ERROR: mac_tx: tkeep 1001 with tlast 1, cycle 1``. The path reset is a register,
so the output registers clear only from its second edge, and until then ``mac_tx`` and ``local_dl``
show their random power-up values. The sinks took these beats and judged them. From commit d0ebcb3
the sinks take no beat before the power-up flush in cycle 6, the cycle from which the bench requires
every port to refuse. The check that ``tvalid`` stays low from that cycle is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f9001e3
     - d0ebcb3
   * - gatesim items passed
     - 0 of 24
     - 0 of 24
   * - Runs that pass
     - 0 of 96
     - 0 of 96
   * - Runs whose first register access gets no response
     - 96
     - 96
   * - Runs with errors before the power-up reset has acted
     - 24
     - 0
   * - Time of the gatesim check
     - 1,026 s
     - 1,015 s
   * - Runs that pass with the constant clock period (synthesized, final)
     - not run
     - 48 of 48, 48 of 48

Coverage, mutants, power and ir were not run. The bench change affects only the first six cycles
after power-up, which the RTL runs start at zero.
