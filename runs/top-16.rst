Tree builder with balanced levels
=================================

The tree builder was given ``-balance_levels`` (through ``CTS_ARGS``, with the flow's other
arguments and buffer list repeated) on the placement of ``top-12``, since the slice-facing flops'
tails at SS stand behind clock gates and the builder's buffer chains. The tree came out the same as
in ``top-15`` to 0.1 ps in every figure that the script prints before repair: the taps' offsets,
both balances and every group's spread::

    cts: 264 registers of u_sample_in/u_sample_in_clock_tap_022170 at -13.3 and 46.7 ps from the core clock flops' mean (slow and fast)
    cts: core_clk balanced with 1 delay buffers: slices' port registers 430.0 ps, top's flops 431.8 ps at fast

The run was stopped there, and the setting was not kept.
