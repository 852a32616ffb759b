Slice placement with cell padding and free test pins
====================================================

The first pass's detailed route failed mostly on M2 end-of-line and M3 spacing rules between the
pins of neighbouring cells (1,452 M2 end-of-line keep-outs and 927 M3 spacing markers of 5,334 in
``drt-02``), spread over the whole logic area and densest in the central strip between the SRAM
columns (x from 20 to 60 um) and in the upper columns band. The global route had no overflow, so the
cause is local pin density, and the slice was placed again with cell padding. The outline is now
fixed at 109.296 by 330.480 um, the same as the first pass, and the flow's constraints leave
``test_mode`` free as well as ``scan_en``.

Two paddings were tried on the same floorplan (global placement, then legalisation in sites):

.. list-table::
   :header-rows: 1

   * - Figure
     - no padding (first pass)
     - 2 and 1 sites
     - 1 and 1 sites
   * - placer's routing overflow estimate
     - 239
     - 525
     - 277
   * - HPWL
     - 629 mm
     - 720 mm
     - 658 mm
   * - worst setup slack at SS after placement repair
     - +0.2 ps
     - -88.7 ps
     - -15.3 ps
   * - total negative slack
     - 0
     - -22.9 ns
     - -0.12 ns

With two sites the worst paths were the match decision's fanout into the queue manager (-88.5 ps,
317 endpoints), the same in the functional constraints as in the flow's, so the free test pins
did not cause them. The flow keeps one site in both placement steps. The placed slice passes the
chain check (16 chains of 1,051 to 1,052 flops, 19 lockups) and the floorplan check (SLVT 23.2%).
