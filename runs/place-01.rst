First placement of the slice
============================

The slice was taken through synthesis, floorplan and placement at the final period (853.333 ps), with
``MATCH_ENTRIES`` at 24, scan flops swapped in after the floorplan, the explicit clock gates, 5% OCV
derates and the setup uncertainty of the specification, timed at the slow corner. The RTL was the
working tree between the commits that added the testbenches and the reworked pick, before the rework of
the registers and the gate control list.

Placement met the floorplan targets that the check script holds (53.2% utilization at the floorplan,
52.5% after placement, SLVT 19.0% of 92,451 cells, every SRAM flush with its edge and turned with its
pins to the centre, pins on their sides) and missed timing:

::

    detailed place report_wns
    wns max -184.53
    detailed place report_tns
    tns max -3351.76
    Design area 20272 um^2 52% utilization.

The worst paths, grouped by start and end (``make slice-paths``):

::

    paths:   -184.5 ps    11 endpoints  timebase[47] -> u_egress     ... u_egress/time_epoch[15]/D
    paths:    -76.5 ps    14 endpoints  timebase[47] -> u_rx_parse   ... u_rx_parse/time_epoch[14]/D
    paths:    -37.7 ps   133 endpoints  u_regs -> u_queue_mgr        ... cfg_head_limit -> head_offset
    paths:    -15.7 ps     4 endpoints  tod[6] -> u_queue_mgr        ... tod_ahead[31]/D
    paths:    -13.1 ps     9 endpoints  local_dl_tready -> u_local_dl

The two worst groups, and the fourth, start at the ``timebase`` and ``tod`` ports, which fed logic
directly although every slice port is meant to be registered at the boundary. ``cfw_slice`` now
registers both at the port. The residence time is the difference of two timebase samples, so the
extra cycle does not change it, and the gate schedule and the expiry see the time of day one cycle
later, which the 16 ns lead covers. The next worst group, from the ``HEAD_LIMIT`` register into the
expiry offset of the head cache, is 5 ps inside the 43 ps aim.

What this run did not check: hold, which is judged after the clock tree, and the top, which waits for
the slice's views. The placement with the registered ports is run place-02.
