Slice detailed route without an iteration bound, fixed RTL
==========================================================

The slice was built from an empty build folder on commit a727c31 with 8 threads: synthesis in
2 minutes, floorplan and placement in 8, the clock tree stage with its shift session in 9 (the
figures of cts-06 again: setup +0.18 ps, hold +10.0 ps, 3,179 and 55 hold buffers) and global
route in 35 (1,086,690 um, no overflow, as grt-05). This machine ran those stages about four times
faster than rebuild-01's. The detailed route then ran with no iteration bound, alone but for the
top's clock tree runs on 4 threads, CI's pieces and a second slice clock tree stage (cts-07).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 42,145
     - 46 min
   * - 1
     - 8,364
     - 64 min
   * - 2
     - 6,120
     - 62 min
   * - 3
     - 1,522
     - 52 min
   * - 4
     - 808
     - 32 min
   * - 5
     - 690
     - 26 min
   * - 6
     - 611
     - 28 min
   * - 7
     - 418
     - 22 min
   * - 8
     - 345
     - 28 min

Iteration 0 gives drt-04's and rebuild-01's count exactly, and iteration 1 drt-04's. From
iteration 3 on the count halves each iteration until the fifth, which removes only 118, and then
falls by 11%, 32% and 17%. Nine iterations took 6 hours, more than a session leaves after
the hour that the stages before the route take. The router's
memory peaked at 35.6 GB. After iteration 4 the violations lie on M2 to M5, with no class
dominating::

    [INFO DRT-0199]   Number of violations = 808.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0     43      0     32      0
    EOL                 17      0     16      0     12      0      2
    Metal Spacing       28      0    136      0     84      0     17
    Recheck              7      0     10      0      3      0      0
    Short               36      5     45      2     55      2      7
    eolKeepOut          69      0     59      0    106      0     15

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) places 659 of the 690
violations in one box of 12 by 31 um (x 83 to 95 um, y 286 to 317 um) in the north-east corner,
and 857 of the nets that its markers name belong to ``u_transit_fifo`` (31 to ``u_regs``). By kind,
216 are end-of-line keep-outs, 206 metal spacing, 122 shorts and 60 cut spacing, on M3 (227), M4
(199) and M2 (129). This is the corner where the global route's overflow cleared last (grt-05),
with the transit FIFO's cells at 57% density, so the route's last violations come from local pin
and wire density of the transit FIFO there, not from the rest of the slice. A count of the clock tree stage's database in that box (an OpenROAD session reading ``4_cts.odb``)
gives the cause more closely::

    box 83 286 95 317: 1220 cells, 78.1% of 372 um2, 13.00 signal pins per um2
      masters: {SDFHx1 443} {OA22x2 238} {BUFx12f 199} {AND4x1 84} {ICGx1 64} {BUFx2 64} ...
    box 60 250 109 330: 11584 cells, 55.8% of 3920 um2, 11.00 signal pins per um2
    box 0 0 109 330: 91048 cells, 40.5% of 35970 um2, 9.00 signal pins per um2

The box holds 64 of the transit FIFO's clock gates with 443 of its registers, and 199 BUFx12f
clock buffers of those gates' branches (``clkbuf_*_u_transit_fifo*``), about 14% of its area. Cells
cover 78% of it, against 56% in the corner around it, with 13 signal pins a square micron against
9 over the slice. The tree builder gives each gate of about seven registers a branch of the
largest buffer in the flow's list, and places them where the gates stand. Two fixes follow for the
next build, to be judged at placement and global route: buffers no larger than BUFx6f on the
branches below clock gates, and cell padding or a density screen over the transit FIFO's gate
cluster, smaller than place-08's 32 by 60 um blockage, which lengthened the wires by 3.6% and left
setup at -19.2 ps.

Against the first pass's bounded route (drt-02: 5,334 after iteration 2), the route on the fixed
RTL comes down to 690 by iteration 5. The route had not ended when this record was written, so
there is no routed database, no repair stage and no GDS from it yet. The route's later iterations
are not in this record.
