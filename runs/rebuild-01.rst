Slice rebuilt on a new machine
==============================

The slice of commit aa635bd was built from an empty build folder on a new machine (Debian 13.6, 15
cores, 48 GB) with ``make slice-drt`` at 8 threads. Every stage up to the detailed route's first
iteration gave the figures of the second pass again, so the flow repeats exactly at a fixed thread
count and the earlier records hold for this machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier run
     - ``rebuild-01``
   * - hold buffers, functional and shift sessions
     - 3,179 and 55 (``cts-06``)
     - 3,179 and 55
   * - setup and hold after the tree
     - +0.18 ps, +10.0 ps (``cts-06``)
     - +0.18 ps, +10.0 ps
   * - global route
     - 1,087 mm, no overflow (``grt-05``)
     - 1,086,690 um, no overflow
   * - violations after iteration 0
     - 42,145 (``drt-04``)
     - 42,145

::

    [INFO DRT-0199]   Number of violations = 42145.
    [INFO DRT-0267] cpu time = 10:37:15, elapsed time = 01:24:17, memory = 30728.54 (MB), peak = 33307.40 (MB)

Synthesis took 7 minutes, floorplan and placement 37, and the clock tree stage with its shift
session 76. The route's iteration 0 took 84 minutes, against 31 in ``drt-04`` on the earlier machine, and
the cause of the difference was not looked into. Memory peaked at 33 GB. CI ran beside the
placement and the clock tree stage, not beside the route. The route was still in iteration 1 when this record was written,
so it gives no later iteration, no database and no sign-off figure.
