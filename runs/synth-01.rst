First synthesis of the slice
============================

The first synthesis of the full slice RTL, at the slow corner with the hierarchy kept, gave 99,689
cells against the 27,000 that the plan expects. The match table's entry count, which the plan
allows from 24 to 48, moves the count by about 310 cells an entry, so no value of
``MATCH_ENTRIES`` comes near the plan. 24 comes nearest and is the default to set in
``cfw_match`` and ``cfw_slice``.

::

    99689 1.92E+04 cells
    18135 5.29E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for top module '\cfw_slice': 19233.559520

.. list-table::
   :header-rows: 1

   * - ``MATCH_ENTRIES``
     - Cells
     - Registers
     - Area with SRAMs
   * - 32
     - 99,689
     - 18,135
     - 19,234 um2
   * - 24
     - 97,181
     - 17,795
     - 18,933 um2

The registers alone are three times the plan's 6,000. By unit, at 32 entries:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``cfw_regs``
     - 20,556
     - 3,050
   * - ``cfw_gate``
     - 16,041
     - 1,848
   * - ``cfw_queue_mgr``
     - 11,336
     - 2,229
   * - ``cfw_local_ul``
     - 9,326
     - 1,363
   * - ``cfw_transit_fifo``
     - 7,190
     - 3,143
   * - ``cfw_local_dl``
     - 6,327
     - 2,896
   * - ``cfw_local_read``
     - 5,187
     - 1,050
   * - ``cfw_egress``
     - 4,770
     - 647
   * - ``cfw_edf_pick``
     - 4,409
     - 249
   * - ``cfw_rx_parse``
     - 2,638
     - 538

The transit FIFO (64 beats), the downlink FIFO (16 lines of 128 bits) and the register file hold
most of the registers, and the gate list's time arithmetic most of the logic. The outline follows
the synthesized area, so the slice is larger than planned (see ``slice-01``). The counts of the
second row come from RTL about ten minutes newer than the first, which was still being edited.
