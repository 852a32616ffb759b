Asynchronous clocks and their bounds
====================================

The crossings between ``core_clk`` and ``ring_clk`` must keep a bound. An early sign-off run on the
placed stand-in, with ``set_clock_groups -asynchronous`` in place of the bounds, failed the
constraint check:

::

    FAIL  constrained  11 of 12 items passed
      fail crossings/func: core_clk to ring_clk: no bound on the paths to req_toggle$_SDFFE_PP0P_/D;
      ring_clk to core_clk: no bound on the paths to u_regs/en_r[0]$_SDFFE_PP0P_/D and 1119 more
      note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups
      without -allow_paths override it

The constraints now declare the groups asynchronous with ``-allow_paths``, which keeps the
crossing paths, and bound each direction with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. With those, the same run passed ``constrained``, ``exceptions`` and
``sdc`` in all four modes (``standin-02``). Scan shift has no groups, since the tester drives the
clocks in phase.

The slice's ports need their budgets in the slice's own configuration, since its locked limits
give none. Without ``[[timing.port]]`` entries the ``sdc`` check failed on every port (``no
[[timing.port]] gives input_ns``), and on the clock ports for want of a driving cell. The entries
proposed for ``signoff/cfw_slice.toml`` follow the slice port budgets.
