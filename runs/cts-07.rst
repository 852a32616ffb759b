Slice clock tree with the shared hold steps
===========================================

Commit 8cb65f5 changed two scripts that the slice's clock tree stage shares with the top's:
``flow/cts_repair.tcl`` now gives each scan data input that misses hold a buffer of its own ahead
of hold repair, and moves the cells that repair leaves outside the core beside the cell they feed
before legalising, and ``flow/mode_hold.tcl`` keeps the flow's dont-use list in the shift session.
They were written for the top (runs top-12 to top-19). This run takes the slice's placement of
place-07 (reproduced from an empty build folder in this session) through the stage of 8cb65f5 on
8 threads, beside the slice's detailed route, to see what the change does to the slice.

::

    hold: round 0, 1032 scan data inputs under 10 ps of hold given a buffer each
    hold: round 1, 190 scan data inputs under 10 ps of hold given a buffer each
    hold: round 2, 41 scan data inputs under 10 ps of hold given a buffer each
    [INFO RSZ-0032] Inserted 1914 hold buffers.
    hold: 278 cells moved from outside the core beside the cells they feed
    worst slack max 0.18
    worst slack min 10.00
    shift hold: before repair
    worst slack min -64.26
    [INFO RSZ-0032] Inserted 81 hold buffers.
    shift hold: after repair
    worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-06 (1727406)
     - cts-07 (8cb65f5)
   * - Setup after the tree, SS
     - +0.18 ps
     - +0.18 ps
   * - Hold after the tree, FF
     - +10.0 ps
     - +10.0 ps
   * - Buffers of the functional session
     - 3,179 hold buffers
     - 1,263 scan input buffers and 1,914 hold buffers
   * - Buffers of the shift session
     - 55
     - 12 scan input buffers and 81 hold buffers
   * - Shift hold after the session
     - +10.0 ps
     - +10.0 ps

The slice gives the same slack with the same number of buffers in the functional session and 38
more in the shift session, which no longer takes the delay cells. The 278 cells moved from outside
the core show that hold repair places some buffers beyond the core's edge on the slice too, where
legalisation had pulled them in before. This database was not routed: the slice's route of this
session (drt-05) is built on the stage of commit a727c31, which gave cts-06's figures.
