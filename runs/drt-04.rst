Slice routes of the second pass
===============================

The slice of ``cts-05`` (RTL before ``tests-01``) and that of ``cts-06`` (fixed RTL) were routed
globally without repair. Both ended without overflow, after extra iterations in which the router
dropped the spacing rules of more and more clock nets. The last overflow sat in the north-east
corner, x 80 to 100 um and y 280 to 320 um, where 3,677 transit FIFO cells stand at 57% density
and their word clocks and read multiplexers cross:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-03`` (first pass)
     - ``grt-04``
     - ``grt-05``
   * - overflow at the end
     - 0
     - 0
     - 0
   * - wire length
     - 995 mm
     - 1,059 mm
     - 1,087 mm
   * - M3 use
     - 62%
     - 66%
     - 68%
   * - run time
     - 13.5 minutes
     - 9.9 minutes
     - 33 minutes

Detailed routing then ran without an iteration bound on 8 threads. ``drt-03`` (on ``grt-04``)
reached 40,897 violations after iteration 0 and was killed by the kernel for memory 15 minutes into
iteration 1, when a CI run was started beside it at 32 GB. ``drt-04`` (on ``grt-05``) ran beside a
top run on 4 threads only:

::

    [INFO DRT-0199]   Number of violations = 42145.
    [INFO DRT-0199]   Number of violations = 8364.

Against ``drt-02`` of the first pass (40,445 and 6,618 after the same iterations), the padding of
``place-05`` shows no gain in the router's opening passes. M2 end-of-line keep-outs (10,233) and M2
rechecks (5,631) led iteration 0 in ``drt-03``, as in the first pass. ``drt-04`` had not ended when
it was recorded, so its later iterations and its database are not in this record. A partial
blockage over the corner (``place-08``) lowered the placer's overflow estimate from 492 to 434 but
cost 19 ps of setup and was not kept.
