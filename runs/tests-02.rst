Six faults at the top's ports, mended with a directed test each (tests-02)
===========================================================================

Six faults of the top's ports were mended in the RTL (commit 5cdc9d9), each with a directed test
that fails on the RTL before the mend (commit 3850138) and passes after it. The slice's tests sit in
existing runs, since the slice bench has its twelve runs; the top's four sit in a new run,
``ports``, the top bench's twelfth.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Fault
     - Before the mend
     - Mend
     - Test
   * - a local packet starts while ``mac_tx_tready`` holds a transit frame back
     - the packet starts in the stall, the 1,000-byte frame behind it is dropped whole
       (``TRANSIT_DROPS`` 8, expected 7); a head sent 391 ns past its deadline and counted in
       ``UL_SENT``; a packet started 141 ns after its gate closed
     - ``transit_busy`` also counts a beat held back at ``mac_tx`` (``cfw_egress`` ``tx_stall``,
       ``cfw_transit_fifo``)
     - slice ``stalls``: 80-cycle stall with a frame arriving in it, a 600-cycle stall with
       ``HEAD_LIMIT`` 100 ns, a 600-cycle stall over a gate's close
   * - a queue keeps its offsets across a region change
     - queue 13's second packet leaves with bytes 48 on from queue 4's packet; with descriptor
       regions shrunk, packets out of order or sent twice
     - an empty queue restarts its line tail and descriptor head and tail at offset 0
       (``cfw_local_ul``, ``cfw_queue_mgr``)
     - slice ``room``: queue 4's line region halved after 40 lines, every queue's descriptor
       region shrunk below the offset it had reached
   * - short residence after a core reset
     - Sync taken in the third and fourth cycles raised by 447,392 and 503,316 (14 cycles expected)
     - the residence timebase and the slices' time samples run through the reset
       (``cfw_tod``, ``cfw_rx_parse``, ``cfw_egress``)
     - top ``ports``: Sync on all six ports taken 3 to 10 cycles after a five-cycle reset
   * - a core reset alone starts a BIST
     - ``running`` after each of three core resets
     - the start toggle is compared from the fifth edge after the release (``cfw_mbist_ctrl``)
     - top ``ports``: resets of 2, 17 and 40 cycles after a finished BIST
   * - ``done`` and the last ``fail`` update on one edge
     - captures 1 and 2 core cycles before the first with ``done`` read 0x4000_0000
     - ``done`` two cycles after the last fail update (``cfw_mbist``)
     - top ``ports``: a coupling fault found only by the last read of March C-, captures swept one
       core cycle apart around ``done``
   * - ``tdo`` rises on a rising ``tck`` edge after ``trst_n``
     - ``tdo`` rose on the edge from Test-Logic-Reset to Run-Test/Idle
     - ``tdo_data`` and ``tdo_enable`` reset by ``trst_n`` (``cfw_tap``)
     - top ``ports``, and in every top run a check that ``tdo`` never changes on a rising edge

The first form of the local start mend was a separate flag at the merge. It put a fifth input on the
start gate, on the path from the match decision through ``fifo_valid`` into the queue counters,
and the slice's placement repair stopped at -17.0 ps there (-165.8 ps before repair). Folded
into ``transit_busy``, the same condition left placement at +0.14 ps.

Results
-------

``signoff run --only lock,design,bench,mutants`` and ``--only coverage`` at both levels on the
final RTL and benches (commit e19ab8f), each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - bench
     - 16 of 16, 12 runs in 12.2 s
     - 17 of 17, 12 runs in 29.7 s
   * - mutants, all / control
     - 29 of 30 (96.7%) / 20 of 20 (100%)
     - 28 of 30 (93.3%) / 19 of 20 (95%)
   * - coverage, lines / branches
     - 96.4% / 95.3%
     - 97.4% / 94.5%

The workload figures on the mended RTL: the top's local share of the uplink is 37.5% (38.2% in
bench-02), line rate 24.999 Gb/s and transit latency 15 cycles, unchanged.

What the tests do not cover
---------------------------

* The slice's held-start test needs ``mac_tx_tready`` high outside its stalls. With the MAC model's
  two-in-three pacing, frame A's tail was still in the FIFO and the old RTL passed it.
* The gate scenario rests on today's 15-cycle cut-through latency, and no check confirms that the
  packet was at the head when the stall began.
* Descriptor regions shrink to 1 to 6 descriptors, not 7, since a queue of 8 descriptors reaches
  offset 7 at most.
* The BIST status test relies on the status word crossing into ``tck`` in one cycle, as it does in
  simulation without delays: what it checks is that ``fail`` shows two core cycles before
  ``done``.
* The BIST reset test captures once, about 830 core cycles after each release.
* On the mended RTL one capture reads ``done`` and ``running`` together (0xC200_0000), for one core
  cycle before ``running`` falls. No test checks that order.
* The netlist checks (``make netlist-checks``) and the gate-level runs were not run on the mended
  RTL's netlists in this run.

Survivors: in the slice, a clock gate's clock pin inverted in the transit FIFO; in the top, the
same kind of clock pin, ``second`` of slice 4's BIST engine inverted, and the reset value of
``ptp_frame`` in slice 4's parser inverted. No test was added for them in this run.
