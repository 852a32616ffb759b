Top to GDS
==========

The routed top of ``drt-top-02`` was filled, finished and streamed to GDS with ``make top-final``
of commit 2212608
(``SLICE_VIEWS=build/flow/cfw_slice/early``, the views that the top was placed with, so that no
earlier stage ran again), in about six minutes, without the repair stage on the routed database
(``ECO=0``, the default since commit 4af25b8). The GDS merges the slice's GDS of ``final-01`` six
times; the SRAMs are the platform's empty stubs. The top's views (``make top-abstract``) were
written from it, one corner a session, with the slice's early views.

The picture below is the top's GDS (``make doc/top_layout.png``): the six slices, each with its
SRAM columns at its sides, the bus and sample stage columns between them, and the south strip.

.. image:: ../doc/top_layout.png
