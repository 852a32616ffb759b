Clock tree of the scan-stitched slice
=====================================

The slice of ``place-04``, with its 16 chains stitched, was given the stock clock tree as in
``cts-01``. Two changes came from the first attempts on this placement:

* The flow constraints leave ``scan_en`` free, so the scan data (``SI``) and enable (``SE``) pins of
  the scan flops were timed for setup at the core period. The first repair spent itself on chain
  hops past the SRAM columns (-83 ps) and on the ``scan_en`` tree (-263 ps). In shift these paths
  have 10 ns, and ``scan_en`` is held in capture, so the clock tree hook now takes them out of setup
  repair with a setup-only false path on those pins (33,904 of them). Their hold is still repaired.
* Hold repair stops with an error (RSZ-0060) when it reaches its cap. The hook now catches it and
  goes on, so the misses that are left reach routing and sign-off.

::

    cts: 33904 scan inputs left out of setup repair
    worst slack max 0.17
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3566 hold buffers.
    cts: hold repair stopped: RSZ-0060
    worst slack min -54.44

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-01``
     - ``cts-02``
   * - worst setup slack at SS after repair
     - -31.6 ps
     - +0.2 ps
   * - worst hold slack at FF after repair (20 ps margin in repair)
     - -38.2 ps, repair stopped by hand
     - -54.4 ps
   * - hold buffers
     - more than 11,300
     - 3,566 (the cap of 4%)

The worst hold misses are chain hops between a register without a clock gate and one below a gate,
which the tree clocks about 60 ps apart at FF. Hold repair cannot close them within the cap. The
balance of gated and free branches (``cts-01``) remains the open cause, and the chains could be
ordered by clock branch as well as by place.
