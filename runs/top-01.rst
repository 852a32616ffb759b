Top placed on the placed slice's views
======================================

The top's flow ran on the full RTL with six slices placed as blocks: a die of 744.3 by 373.7 um
(aspect 1.99), the slices in a row 8.2 um apart over a 25.9 um south strip, 468 MAC pins each
straight above the slice pin it feeds, the sample bus on the west and east edges, and the M8 and
M9 mesh with via stacks to the slices. Global placement finished (12 minutes, routing congestion
estimate 1.17), and setup repair then ran without end:

::

    [INFO RSZ-0094] Found 5168 endpoints with setup violations.
                       -5550.16 -4722.42   macro clock tree delay
                        -559.03 -5281.45   library setup time
                               -5848.88   slack (VIOLATED)

The slice's views were written from its placed database, where the clock is still one unbuffered
net of 18,000 sinks. The view gives ``core_clk`` 4.6 pF and a clock tree path of 5.5 to 9.0 ns,
which no top can meet. ``set_ideal_network`` on the clock ports in the view's session changed
nothing. The top now drops the synthesis buffers at floorplan instead of repairing setup, and
repairs no setup at placement, until the slice's views come from its clock tree stage.

The slice's supply pins were then only the ends of its M5 straps and the ends of its M1 and M2
rails at the west and east edges, so the top's via stacks found nothing to land on. The slice's
whole M5 straps are its supply pins now (``flow/cfw_slice/pdn_pins.tcl``).

A second run with both changes, on the slice of ``place-02``, reached a die of 721.0 by 360.7 um
(aspect 2.00) and laid 1,823 via stacks from M8 down to M5 on each supply net, most of them onto
the slices' straps. Global placement finished with a congestion estimate of 1.18. Detailed
placement and the flow gate of that run were not finished when this record was written.
