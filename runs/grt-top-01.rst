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
and it did so once more with ``-allow_congestion``. Each round took about 25 minutes. The top now
derates its layers by 15% (``flow/cfw_top/fastroute.tcl``), takes the tree's spacing rules off its
135 clock nets before global routing (``flow/cfw_top/grt_rules.tcl``), and leaves the overflow that
remains after 15 extra iterations to the detailed router.
