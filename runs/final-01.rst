Slice to GDS
============

The routed slice of ``drt-02`` was filled, finished and streamed to GDS with ``make slice-final``
in about six minutes. The repair stage on the routed database (``flow/eco_repair.tcl``) was left
out of this run (``ECO_VARS=`` on the command line), since its own detailed route over the 5,334
violations would not have ended in the session. The flow's final report ran without its metrics,
so this run gives no routed timing figure. The GDS carries the router's 5,334 violations, and the
SRAMs are the platform's empty stubs.

The picture below is the GDS (``make doc/slice_layout.png``), M1 to M5.

.. image:: ../doc/slice_layout.png

The slice's views from this database, the top's detailed route and GDS, and the full ``signoff
run`` of either level did not finish in the session.
