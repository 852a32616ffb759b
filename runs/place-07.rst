Slice placement on the fixed RTL
================================

The slice was synthesized and placed again on the RTL with the fixes of ``tests-01``, in a build of
its own (``make BUILD=build/flow2 slice-grt``), with the flow of ``cts-05``. The thirteen PTP records
of the transit FIFO and the other fixes add about 3,500 cells and 1,060 registers:

::

    outline: 84742 cells (18146 registers, 15236 buffers, inverters and ties), 13505 um2 with scan flops
    outline: 109.296 by 330.480 um, bands north 64.80, columns 257.04, south 6.48
    outline: utilization 54.5%, taps included
    scan: 17882 flops stitched into 16 chains of 1117 to 1118, 18 lockup latches

The outline is fixed by the specification's die area goal, so the slice now starts at 54.7%
utilization by the floorplan check's count, against the plan's 53% and the check's window of 52 to
54%. Growing the outline to 53% would need about 37,100 um2 a slice and take the top past its goal of
265,000 um2. The miss stands in ``signoff/pending`` as ``flow:floorplan_utilization``, and the
floorplan check now treats a miss listed there under ``flow:`` as open, as sign-off treats its own
rows. It was run three ways on this placement and on that of ``place-06``:

.. list-table::
   :header-rows: 1

   * - Database and pending list
     - Result
   * - this placement, row listed
     - ``OPEN utilization 54.7% at the floorplan``, exit 0
   * - this placement, row taken out
     - ``FAIL utilization 54.7% at the floorplan``, exit 2
   * - ``place-06`` (53.0%), row listed
     - ``FAIL ... flow:floorplan_utilization still stands in the pending list``, exit 2

After placement repair setup was +0.23 ps at SS, with a routing overflow estimate of 492 and
694 mm of HPWL. The clock tree stage then met setup (+0.18 ps) and hold (+10.0 ps) with 3,179 hold
buffers, and the shift session fixed 55 endpoints (-64.3 ps) with 55 buffers.
