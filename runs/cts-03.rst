Clock tree of the slice on a new build
======================================

The slice was synthesized and placed again from commit 4f36288 (the ``tlast`` change) by the CI
run of that commit, and given the clock tree of ``cts-02``. A second tree was built beside it from
the same placement with ``-balance_levels`` added to the tree builder's arguments, to see whether
the registers below clock gates would come closer to the others. Both runs gave the same tree
(path depth 3 on every branch), the same repair and the same figures, so the flow keeps the stock
arguments.

::

    [INFO CTS-0102]  Path depth 3 - 3
    [INFO RSZ-0032] Inserted 3571 hold buffers.
    cts: hold repair stopped: RSZ-0060
    worst slack max 0.20
    worst slack min -39.37

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-02``
     - ``cts-03``
     - ``cts-03``, ``-balance_levels``
   * - worst setup slack at SS after repair
     - +0.2 ps
     - +0.2 ps
     - +0.2 ps
   * - worst hold slack at FF after repair
     - -54.4 ps
     - -39.4 ps
     - -39.4 ps
   * - hold buffers (cap 4%)
     - 3,566
     - 3,571
     - 3,571

The hold misses that are left are still the chain hops between free and gated clock branches. The
cause, the gated branches' later clock, is unchanged.
