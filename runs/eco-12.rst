Slice repair stage at a 40 ps sizing margin, and its touch-up (eco-12, touch-01, final-08, final-09, signoff-17, signoff-18)
============================================================================================================================

Both runs start from drt-12's routed slice of the mended RTL (e299a0f), as eco-11 did.

eco-12 (9b62b6a): sizing margin 40 ps
-------------------------------------

eco-11 had resized to a 10 ps margin and reached +11.66 ps, and its route then left -13.66 ps,
while sign-off read a further 29 paths from ``mac_tx_tready`` at up to -9.2 ps that the flow's
extraction saw above zero (signoff-16). eco-12 resizes to 40 ps.

::

    before repair          setup -32.30 ps (602 endpoints under 40 ps)   hold -7.94 ps
    useful skew            5 clock gates delayed (the picked gate left: 10.9 ps of hold)
    sizing                 266 cells resized (89 up, 177 Vt), 37 pin swaps: setup +40.02 ps
    hold repair            25 buffers: hold +3.02 ps
    scan session           14 nets; 725 nets routed, 142 of them cleared around
                           u_gate/tail[6][5]/SI, which had no access point (DRT-1231), as in
                           eco-11; 7 iterations to 0 violations
    after repair           setup -4.49 ps (one endpoint), hold +2.61 ps

The one miss runs from ``u_regs/select_address[2]`` into the enable of the picked registers'
clock gate. Sizing timed each net that it changed without its wire (OpenROAD's warning EST-0027,
"no estimated parasitics"), so the route of its 716 nets took up to 44 ps from what it had read.
Filler, GDS and views were written from it (final-08) and were not used further.

Touch-up (touch-01, bb5363a)
----------------------------

A stage of its own after the repair stage (``eco_touch_stage``): it extracts the routed slice
again, estimates every net by placement ahead of reading the extracted wires, so that a net that
repair changes is timed on an estimate, resizes to 20 ps of setup under the flow's constraints,
repairs hold only below zero, and routes its changes around the existing wires.

::

    before the touch-up    setup -4.49 ps (7 endpoints under 20 ps)      hold +2.61 ps
    sizing                 2 cells resized (1 up, 1 Vt), 4 pin swaps: setup +21.48 ps
    route                  16 nets, 204 violations after the first iteration, 0 after 6
    after the touch-up     setup +5.40 ps, hold +2.61 ps (flow constraints), shift hold +2.61 ps

The route of 16 nets took 16 ps of the 21.48 ps that the estimate had shown, so the estimate is
still short of the routed wires on these paths, though far closer than timing without wires.

final-09 and sign-off's timing checks (signoff-17)
--------------------------------------------------

Filler, GDS and the three views were written from the touched-up slice (final-09). Its LEF equals
final-08's, while its Liberty differs in the area and in some arcs, so the top's floorplan stage
starts again on it. ``signoff run signoff/cfw_slice.toml -j 3 --only
lock,design,corners,parasitics,slack,clocks,electrical`` on final-09 (79efb80's configuration,
signoff 1.6d) read:

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    FAIL  slack        84 of 85 items passed
          fail pending/*: nothing fails under the pending row cfw_slice:slack: remove the row
    PASS  corners      17 of 17 items passed

Every timing item passes; the one failure is the pending row that no longer has a miss under it,
and the row was removed (79efb80). The run was stopped in its clocks check, which the full run
that followed repeats. The worst slacks in sign-off's own timing tables, every mode at SS, TT and
FF:

::

    func, capture, mbist   setup +5.40 ps at SS (u_regs/u_picked_gate/u_icg/ENA)
                           hold  +2.61 ps at FF (u_transit_fifo/g_word[31].word[34]/SI)
    shift                  setup +1,822.0 ps at SS, hold +2.61 ps at FF

Full sign-off run on final-09, stopped (signoff-18)
---------------------------------------------------

``signoff run signoff/cfw_slice.toml -j 4 --record`` on final-09 (79efb80's configuration), beside
the top's route and repair stage, reported for 3 h 30 min and was then stopped at the end of the
working session: lock, design, size, structure, lvs (7 of 7), equiv (6 of 6), placement, grid and
crossings (15 of 15) passed; rebuilt, frozen and antenna were N/A; no other check had reported.
No figures were recorded.
