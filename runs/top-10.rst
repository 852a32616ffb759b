Top on the merged second-pass flow
==================================

The top was placed on the early views of the fixed RTL's slice (``cts-06``), with the top's
floorplan, grid and constraints of ``top-08`` and the scan script of commit c4788ce, on 4 threads.
The first attempt stopped in scan stitching: chain 9's run of ``tck`` held three registers, all
synchronizer first stages, which the scan script then refused. The script now moves such first
stages to the nearest chain whose run of that domain has other registers for both ends, and gives
back as many registers of that chain's largest domain:

::

    scan: 2 first stages of tck moved from chain 9 to chain 10, 2 registers of core_clk back
    scan: 9633 flops stitched into 16 chains of 602 to 603, 39 lockup latches
    chains: pass, 16 chains, segments of 602 to 603 flops

Setup was met after placement repair. The flow check still counts 12 unconstrained endpoints at the
slices' reset pins (``flow:top_constrained``), so ``make top-place`` ends in error once the
placement is written.

The clock tree stage (``top-11``) then built the top's own trees, with the port flops at FF within
38.8 ps of their mean on ``ring_clk`` and 109.5 ps of skew at SS among the slice-facing flops of
``core_clk``. Hold repair to 10 ps left -61.1 ps at a sample stage's scan input after 1,052
buffers, and legalisation failed on three of them:

::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [ERROR DPL-0036] Detailed placement failed.

No database was written. Room for hold buffers near the sample stages is the top's next fix.
