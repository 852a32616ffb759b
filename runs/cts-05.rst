Slice clock tree with branch-ordered chains and a balanced ring clock
=====================================================================

The slice was placed again (``place-06``) with each chain's domain run ordered branch by branch:
the registers of one clock gate, or of the free tree, follow each other, and the branches follow a
serpentine of their centres. Placement gave +1.5 ps of setup slack at SS after repair, a routing
overflow estimate of 264 and 672 mm of HPWL (658 mm with the chains ordered by place alone). The
chain and floorplan checks pass.

After the tree, the clock tree hook delays ``ring_clk`` at its port to the core clock's mean
register arrival, then repairs setup and hold under the flow's constraints, and a second session
repairs hold under the shift constraints. Hold is now repaired to 10 ps: at the flow's 20 ps,
14,313 endpoints were below the margin and repair filled its 10% cap with 8,967 buffers, leaving
-49.1 ps. The same tree had 1,001 endpoints below 0 ps, against 5,492 with the chains ordered by
place alone (``cts-04``).

::

    cts: mean register arrival core_clk 491.4 ps, ring_clk 189.3 ps
    cts: 18 delay buffers at ring_clk, mean arrival core_clk 491.4 ps, ring_clk 493.5 ps
    [INFO RSZ-0032] Inserted 2849 hold buffers.
    worst slack max -7.58
    worst slack min 10.00
    shift hold: before repair
    worst slack min -61.87
    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    shift hold: after repair
    worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-03`` (first pass)
     - ``cts-04``
     - ``cts-05``
   * - worst setup slack at SS after repair
     - +0.2 ps
     - -23.5 ps
     - -7.6 ps
   * - worst hold slack at FF after repair (flow's constraints)
     - -39.4 ps
     - -60.3 ps
     - +10.0 ps
   * - worst hold slack in shift after repair
     - not repaired
     - -48.3 ps
     - +10.0 ps
   * - hold buffers
     - 3,571 (cap)
     - 8,976 and 2,962 (both caps)
     - 2,849 and 52

Register clock arrivals at SS with placement parasitics (``make slice-clocks``), 5% to 95%: free
tree 313 to 331 ps, below clock gates 271 to 346 ps, SRAM bypass registers 272 to 320 ps. The
gated branches still spread about 75 ps, which the branch-ordered chains no longer turn into hold
buffers. All figures use placement parasitics; the routed figures come from sign-off.
