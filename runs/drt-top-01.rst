First detailed route of the top
===============================

The top of ``grt-top-02`` was routed in detail with the bound of ``flow/drt.mk`` (three iterations) on 5 threads, beside
the slice's bounded detailed route on 10 threads. The first iteration reached 80% with 14,715
violations after about 55 minutes, when the machine ran out of memory (the slice's router held
35 GB and the top's 12.6 GB) and the top's router was killed:

::

    Out of memory: Killed process 7594 (openroad.bin) total-vm:13084424kB, anon-rss:12643964kB

The top's detailed route was started again once the slice's had ended, beside the slice's fill
and GDS. The two routers cannot share this machine's 47 GB.
