Global route of the 30.24 um top
================================

The top of ``top-09`` was routed globally by the flow's own step, with the route settings of
commit d21ca68: the platform's 25% derate on M2 to M7, the clock nets' spacing rules off, 15 extra
iterations and no repair. The detailed route was not run::

    make --eval 'top-grt: ; $(call orfs,cfw_top,$(TOP_RTL)) SLICE_ABSTRACT=1 SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
      $(ROUTE_VARS) $(TOP_ROUTE_VARS) do-grt' top-grt BUILD=build/flow_south30 TOP_SOUTH=30.24 SLICE_VIEWS=... THREADS=4

The router ended without overflow after 14 extra iterations, in 8.7 minutes. After 5 it had 1,236
tiles over, 33 of them in the strip and the rest on M6 over the slices, and after 10 it had 21, 20
of them in the strip::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1248054        328315           26.31%             0 /  0 /  0
    M4             1232953        397143           32.21%             0 /  0 /  0
    M6             2777740        502357           18.09%             0 /  0 /  0
    M7             4848227         16462            0.34%             0 /  0 /  0
    Total         12923174       1524900           11.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 966411 um

The strip's congestion map (``scripts/strip_tracks.tcl`` on ``5_1_grt.odb``) sets the guides' demand
on each horizontal layer, 40 um a column from west to east, against the layer's tracks across the
strip at 25%. The guides count every short stub, so M2 reads high in both. The first pass's global
route (``grt-top-02``, routed at 15% and 5%) is mapped against the same 25% capacity:

::

    first pass, 25.9 um strip
    strip: M2    7  19  35  57  87 107 120 117 124 131 134  91  79  78  53  33  17   6   0  (peak 134%)
    strip: M4    6  29  55  72  82  91 105 106 111 110 105  91  83  87  72  51  31   7   0  (peak 111%)
    strip: M6    8  31  56  66  74  85 100  99 108 106 106  86  79  87  74  44  20   4   0  (peak 108%)
    this run, 30.24 um strip
    strip: M2    9  33  50  56  73  87 109 101 121 121 108  89  77  73  63  57  35  11   0  (peak 121%)
    strip: M4    6  24  46  69  79  80  92  88 101  98  92  84  74  73  62  49  31   9   0  (peak 101%)
    strip: M6    3  16  27  39  48  60  70  64  77  80  76  60  46  47  43  29  13   4   0  (peak 80%)

The busiest columns lie between slices 2 and 4, around the downlink merge and the uplink input
stage. M4 there is still at its derated capacity, so the detailed router will find little room to
spare in those columns. Whether the strip now routes in detail is open until a detailed route runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-top-02``
     - ``grt-top-03``
   * - layer derate, M2 to M5 / M6 and M7
     - 15% / 5%
     - 25% / 25%
   * - overflow at the end
     - 0
     - 0
   * - tiles over after 5 extra iterations, in the strip
     - not recorded
     - 1,236, 33
   * - wire length
     - 946 mm
     - 966 mm
