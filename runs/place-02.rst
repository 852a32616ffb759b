Placement with the time inputs registered
=========================================

This run took the slice through synthesis, floorplan and placement after ``timebase`` and ``tod``
were registered at the slice port and the register file was reworked, with 24 match entries, at
the final period, at the slow corner with OCV, the specification's uncertainty, scan flops and
the explicit clock gates. It met the placement aim of -43 ps:

::

    floorplan-check: pass utilization 53.0% at the floorplan, target 53%
    floorplan-check: pass SLVT 23.0% of 79797 cells, at most 28%
    paths:     -4.1 ps     2 endpoints  u_match -> u_queue_mgr
    paths: worst hold slack -1.0 ps, total -2.4 ps
    paths: worst setup slack -4.1 ps, total -5.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-01``
     - ``place-02``
   * - cells after synthesis
     - 97,175
     - 80,869
   * - registers
     - 17,915
     - 17,083
   * - outline
     - 113.184 by 343.440 um
     - 109.296 by 330.480 um
   * - utilization, floorplan and placed
     - 53.2%, 52.5%
     - 53.0%, 53.0%
   * - SLVT share
     - 19.0%
     - 23.0%
   * - worst setup slack
     - -184.5 ps
     - -4.1 ps
   * - total negative slack
     - -3,351.8 ps
     - -5.1 ps
   * - routing congestion estimate after global placement
     - 1.06
     - 1.10

Before setup repair the worst paths ran from the match decision through the transit FIFO's busy
flag and the merge's start into the used counts of the head cache (-139.7 ps), and from
``HEAD_LIMIT`` into the same counts (-119.1 ps). Repair closed the second and left the first at
-4.1 ps. Paths within 40 ps of failing, which the clock tree and routing will push over:

.. list-table::
   :header-rows: 1

   * - Slack
     - Endpoints
     - Path
   * - -4.1 ps
     - 276
     - ``u_match/decision_action`` through ``u_transit_fifo`` (busy flag, 10 levels) and ``u_merge``
       (start) to ``u_queue_mgr/g_queue[*].used``, 25 levels in one cycle
   * - 2.8 ps
     - 69
     - ``local_dl_tready`` port to the enables of ``u_local_dl``'s output register, unregistered
   * - 5.5 ps
     - 336
     - ``u_gate/table_entry`` to ``u_gate/cycle_left``
   * - 26.8 ps
     - 5
     - ``u_edf_pick/cand_queue`` to ``u_local_read/setup1_base``
   * - 33.0 ps
     - 1
     - ``u_local_ul/beat_keep_count`` to ``u_local_ul/commit_valid``

Not checked here: hold, which waits for the clock tree, and the flow's own setup repair ran on the
flow's constraints, where the shift enable is free, so its last figure (-23.2 ps on the same
endpoints) differs from the functional mode's.
