Two taps in each sample stage column
====================================

The placement of ``top-12`` was given a clock tree with each sample stage column cut by height into
two parts of 132 registers, each on a tap at its middle (``CTS_SAMPLE_TAPS=2``)::

    cts: 132 registers of u_sample_in on a tap at 5.9 112.7 um
    cts: 132 registers of u_sample_in on a tap at 5.9 278.0 um
    cts: 132 registers of u_sample_in/u_sample_in_clock_tap_022170 at -40.3 and 5.4 ps from the core clock flops' mean (slow and fast)
    cts: 132 registers of u_sample_in/u_sample_in_clock_tap_122171 at -15.6 and 32.2 ps from the core clock flops' mean (slow and fast)

With one tap, ``u_sample_in`` stood 46.7 ps after the core clock flops' mean at FF, and with two its
parts stand 5.4 and 32.2 ps after it. The port registers now stay within 42.7 ps of their mean at
both corners, 0.1 ps inside the limit at SS:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, from the group's mean, SS / FF
     - ``top-12``, a tap
     - ``top-13``, four taps
     - two taps
   * - the top's port registers (limit 42.7 ps)
     - 35.0 / 46.3 ps
     - 55.8 / 27.1 ps
     - 42.6 / 31.0 ps
   * - sample stages (limit 42.7 ps)
     - 18.7 / 28.8 ps
     - 39.0 / 20.5 ps
     - 28.9 / 21.0 ps
   * - slice-facing flops, skew
     - 109.5 / 59.8 ps
     - 100.9 / 67.4 ps
     - 110.8 / 73.3 ps
   * - all 9,063 flops, skew
     - 110.1 / 81.9 ps
     - 102.6 / 67.9 ps
     - 111.5 / 73.8 ps

The repair of the functional session met setup, but hold repair reached its cap. It held
``u_ul_bus/g_port[0].u_port/write_select/SI`` at -92.1 ps from its 400th iteration on, as it had
held a sample stage's scan input in ``top-12``, and its total moved from -17,995 ps to -17,748 ps
while it added 850 buffers::

    [INFO RSZ-0046] Found 3283 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4624 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    cts: 655 cells moved from outside the core beside the cells they feed
    worst slack min -56.98

The shift session, now with the flow's list of cells that must not be used, found 1,816 endpoints
(-214.7 ps), stopped at -68.8 ps at a scan input of the ring node after 53 buffers, and failed to
legalise three hold buffers (DPL-0036), since it had no step to bring cells into the core. Both
stops at scan inputs, and that step, went into the two repair sessions for ``top-18``. No database
was written.
