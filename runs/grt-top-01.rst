Global route of the top
=======================

The top of ``top-07`` did not route globally without overflow on M2 to M7 with the platform's
25% layer derate. About 2,000 tiles overflowed at first and about 500 after 25 extra iterations,
each by one track, all horizontal and in the south strip below the slices (y under 35 um), where
the bus stages, the slices' scan hops and the clock trunk cross:

::

    violation type: Horizontal congestion
        srcs: net:slice_scan_out\[48\] net:slice_scan_out\[52\] net:slice_scan_out\[59\] net:clknet_1_1_1_core_clk
        comment: capacity:3 usage:4 overflow:1

After its 30 extra iterations the router took the spacing rule off one clock net and began again,
and it did so once more with ``-allow_congestion``. Each round took about 25 minutes. A third run,
with a 15% derate given as ``FASTROUTE_TCL``, showed the same capacities, since the flow reads that
script only at the floorplan, and ended with 3,574 tiles over, 3,116 of them on M6 over the
slices, where the top's horizontal wires cross:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1162770        293885           25.27%             2 /  0 / 172
    M4             1136914        358162           31.50%             2 /  0 / 283
    M6             2751845        570701           20.74%             6 /  0 / 3116
    M7             4788341         24657            0.51%             0 /  0 /  0
    [ERROR GRT-0116] Global routing finished with congestion.

``-allow_congestion`` let the first global route end, but the flow's incremental route after
power recovery stopped on the same overflow. The top now sets its layer derates in its hook
before global routing (``flow/cfw_top/grt_rules.tcl``): 15% on M2 to M5 and 5% on M6 and M7. The
hook also takes the tree's spacing rules off the 135 clock nets.

With those settings (``grt-top-02``) the top routed globally without overflow after 15 extra
iterations:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1326166        276036           20.81%             0 /  0 /  0
    M4             1267526        375086           29.59%             0 /  0 /  0
    M6             2997766        580231           19.36%             0 /  0 /  0
    M7             6300905         15787            0.25%             0 /  0 /  0
    Total         14703044       1496248           10.18%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 945775 um

Taking the clock nets' spacing rules off leaves their crosstalk and electromigration margins to
be judged by sign-off.
