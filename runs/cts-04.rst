Slice clock tree with test_mode free
====================================

On the placement of ``place-05`` (one site of padding), the tree builder now sees the SRAM bypass
clocks, since the flow's constraints no longer hold ``test_mode`` at 0. In the first pass it saw
the bypass gates as unclocked, padded their branches with delay chains of up to 27 buffers, and
the bypass registers came 450 ps after the others, which gave the shift hold miss of -480.7 ps and
the capture port skew of 0.40 ns in ``signoff-03``. Register clock arrivals at SS with placement
parasitics (``make slice-clocks``):

.. list-table::
   :header-rows: 1

   * - Branch
     - first pass (``cts-03``)
     - ``cts-04``
   * - free tree
     - 248 to 262 ps (5% to 95%)
     - 294 to 311 ps
   * - below clock gates
     - 235 to 279 ps
     - 262 to 321 ps
   * - SRAM bypass registers
     - 686 to 707 ps
     - 218 to 308 ps
   * - delay buffers inserted by the tree builder
     - 170
     - 119

Two further faults showed in this run:

* A first attempt also checked hold between ``core_clk`` and ``ring_clk`` in the flow's
  constraints. Under the functional periods (853.3 and 4,000 ps) the timer pairs unrelated edges
  (a ``ring_clk`` fall at 6,000 ps against a ``core_clk`` rise at 5,973.3 ps), hold repair filled
  its 10% cap with 8,976 buffers and left -211.3 ps. The crossings are now repaired in a session of
  their own under the shift constraints, where both clocks have one period (``flow/mode_hold.tcl``).
* Without the crossings, the functional repair still filled the cap (8,976 buffers, -60.3 ps left),
  and the shift session found -245.0 ps and stopped at its own 3% cap (2,962 buffers, -48.3 ps
  left). Before repair 5,492 endpoints missed hold, 4,679 of them chain hops (``SI``) between
  branches that the tree clocks 50 to 80 ps apart at FF, and the ring clock's registers sat at
  186 ps against the core's 475 ps. The chains are now ordered branch by branch, and ``ring_clk``
  is delayed at its port to the core clock's mean arrival (17 buffers on this tree).

The global route of this tree ended without overflow (1,074 mm, M3 at 66%) but stopped at its
placement check, since the shift session had legalised without the flow's padding (4,407 cells).
That session now sets the padding.

::

    [INFO RSZ-0032] Inserted 8976 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    shift hold: before repair
    worst slack min -244.98
    [INFO RSZ-0032] Inserted 2962 hold buffers.
    shift hold: after repair
    worst slack min -48.33
    [WARNING DPL-0011] Padding check failed (4407).
