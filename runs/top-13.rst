Four taps in each sample stage column
=====================================

The placement of ``top-12`` was given a clock tree with each sample stage column cut by height into
four parts of 66 registers, each on a tap of its own at its middle (``CTS_SAMPLE_TAPS=4``), so that
no tree below a tap spans more than 83 um of the column::

    cts: 66 registers of u_sample_in on a tap at 5.9 71.4 um
    cts: 66 registers of u_sample_in on a tap at 5.9 154.0 um
    cts: 66 registers of u_sample_in on a tap at 5.9 236.7 um
    cts: 66 registers of u_sample_in on a tap at 5.9 319.3 um

The columns came out tighter at FF and looser at SS, and the tree builder set the taps of one column
up to 67 ps apart at SS (from -46.8 to +19.6 ps against the mean of the core clock flops, and -1.0
to +36.8 ps at FF). Setup repair then stopped at -20.3 ps on the sample bus hops between taps set
apart, and hold repair reached its cap::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -20.26
    [INFO RSZ-0046] Found 2946 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4624 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    worst slack min -87.67

Before repair the worst hold was -167.6 ps at the ``local_ul`` inputs into the uplink input stage
(-46.6 ps with one tap), whose branch stands 45 ps after the port registers' mean at SS.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, from the group's mean, SS / FF
     - ``top-12``, a tap a column
     - four taps a column
   * - the top's port registers (limit 42.7 ps)
     - 35.0 / 46.3 ps
     - 55.8 / 27.1 ps
   * - sample stages
     - 18.7 / 28.8 ps
     - 39.0 / 20.5 ps
   * - slice-facing flops, skew
     - 109.5 / 59.8 ps
     - 100.9 / 67.4 ps
   * - setup after repair
     - 0.0 ps
     - -20.3 ps
   * - hold after repair, buffers
     - -61.1 ps, 1,052
     - -87.7 ps, 4,624 (cap)

Four taps were not kept. The run was stopped in its clock report after repair (the report still
read path tags then), so it has no shift session, and its legalisation passed only because its hold
buffers stood elsewhere.
