Supplies of cells added in placement
====================================

This run brought up the slice flow on a throwaway stand-in of the slice (its ports, the five
SRAMs and about 18,000 cells of simple logic) before the RTL was complete. Placement finished, but
the flow's own gate stopped it:

::

    check: 3312 supply pins off their nets
    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (78.624um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The 1,656 buffers and resized cells that timing-driven placement and repair add after the power
grid was built had no supply connections, because nothing runs ``global_connect`` after the grid
stage. The rails of the first and last rows also lay on the die edge, where the grid left them
without vias.

The fix runs ``global_connect`` after detailed placement (``flow/place_finish.tcl``) and keeps the
rows 1.08 um inside the north and south edges of the slice. The next run (``standin-02``) passed the
gate in all four modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Supply pins off their nets
     - VDD, VSS connected
   * - ``standin-01``
     - 3,312
     - VSS open
   * - ``standin-02``
     - 0
     - both
