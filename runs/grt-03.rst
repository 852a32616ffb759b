Global route of the rebuilt slice
=================================

The slice of ``cts-03`` was routed globally on M2 to M5 without repair at global route
(``SKIP_INCREMENTAL_REPAIR``), in 13.5 minutes on 8 threads, and finished without overflow:

::

    M2              723881        327977           45.31%             0 /  0 /  0
    M3             1040697        648606           62.32%             0 /  0 /  0
    M4              798320        185799           23.27%             0 /  0 /  0
    M5              767077        263627           34.37%             0 /  0 /  0
    Total          3329975       1426009           42.82%             0 /  0 /  0

The wirelength was 995 mm, against 991 mm in ``grt-01``. No timing was reported at this stage,
since the flow's metrics are skipped and repair waits for the routed database. M3 carries most of
the demand, and detailed routing later found most of its violations there and on M2 (``drt-01``).
