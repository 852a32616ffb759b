Floorplan check on a wrong setting
==================================

The floorplan check holds the placed slice and the flow's settings to the plan's targets. To see it
fail, it ran once on the placed slice of ``slice-01`` with the routing layers raised to M7 on the
command line:

::

    make floorplan-check MAX_ROUTING_LAYER=M7
    floorplan-check: FAIL routing layers M2 to M7, top M5
    Error: check_floorplan.tcl, 163 floorplan check failed: 1 targets missed
    make: *** [Makefile:149: floorplan-check] Error 1

With the flow's own settings it passes every target on the same database:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - utilization at the floorplan, 52 to 54%
     - 53.2%
   * - utilization after placement, at most 60%
     - 52.5%
   * - top routing layer M5, pins and supply wires at or below it
     - M5, none above
   * - SRAMs flush with the west and east edges, pins towards the centre
     - all five
   * - no cell within 1 um of an SRAM
     - none
   * - MAC pins north, the rest south, ring and scan in the western 35%
     - all
   * - SLVT share, at most 28%
     - 19.0% of 92,451 cells
   * - plain flops left outside the reset synchronizers
     - none of 17,795
   * - SE of every scan flop on ``scan_en``
     - all
