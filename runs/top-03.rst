Top placed on the slice's clock tree views
==========================================

The top of ``synth-03`` (19,308 cells) was placed with six slices as blocks, on timing views
written from the clock tree of ``cts-01`` (before repair), one corner a session. The die is 721.0 by
360.7 um. The local traffic ports now stand two tracks apart about the middle of the south edge,
beside the bus end stages, with the ring, TAP and scan ports west of them. Placement repaired
setup, and the chains were stitched after the first placement: 16 top segments of 602 or 603
flops with 36 lockup latches, then the six slices.

::

    chains: pass, 16 chains, segments of 602 to 603 flops
    paths:   -198.0 ps     1 endpoints  sample_in[228] -> u_sample_in
    paths:   -133.7 ps     1 endpoints  u_sample_out -> sample_out[191]
    check: FAIL 28 unconstrained endpoints ({scan_out[0]} {scan_out[10]} {scan_out[11]})

Every failing path belongs to the sample bus. Timing-driven placement pulled the first and last
sample stages away from the west and east edges towards the middle stages, so a port path crossed
up to eight buffers and 300 ps of wire. The stages are now held in their strips (the west margin,
the channels after slices 1 and 3, and the east margin) by placement regions.

The unconstrained endpoints are the top's ``scan_out`` ports and pins behind them: the slice views
came from the slice before its chains were stitched, whose ``scan_out`` is tied low, so the views
have no arc to it. Views from the stitched slice remove them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-03``
   * - worst setup slack, functional mode at SS, ideal top clock
     - -207.1 ps (263 endpoints)
   * - flow checks in four modes
     - fail, 28 unconstrained endpoints
   * - chain check
     - pass
