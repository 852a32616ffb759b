Top on eco-07's views with repeated slice branches and the repair stage's clock step (top-32)
===========================================================================================

The top of commit f17a0bc was built from its floorplan on the routed views of eco-07, with the
slice's stages kept (``make -o`` on their stamps), on 4 threads and 9 for the detailed route::

    make THREADS=4 DRT_VARS=NUM_CORES=9 <slice stages kept> top-final

Its repair stage is the default ``ECO=local`` with the top's clock step (commits 0f67d45 to
85912b9); the useful skew step of afee0c5 was not in it.

Why
---

On top-31's routed top, the clock arrivals extracted from the wires parted from the tree stage's
estimate (read on the same database both ways):

* the builder's trees arrived 67 ps later on average at SS, their leaves routed on M2 and M3 at
  about 35 ohm/um where the estimate takes M5's 19, and some trunks around the slices;
* the sample stage columns, whose trunks run alone on M5, arrived 28 ps earlier, so that they
  stood 85 to 120 ps before the other core clock flops' mean at SS and 44 to 59 ps at FF;
* the slices' clock pins arrived 37 to 128 ps later than estimated: the branch net from the east
  half's buffer to its three leaves routed 309 um (5.0 kohm, 48 fF).

An estimate from the global route followed the extraction better (its per-pin deviation from the
placement estimate correlated at 0.86 with the extracted one, and the remaining spread fell from
35 to 19 ps), but missed the columns by 48 ps.

Tree stage
----------

Each slice leaf is now fed from its half's buffer through repeaters of its own every 50 um, the
half buffers from the root likewise, and the six leaves are delayed to the latest: 8 delay buffers
for each clock, the slice pins within 7.7 ps of each other at SS (26.8 ps before). Balancing the
slices against the top's flops took 11 delay buffers for the core clock, and the top's core clock
flops stand at 352.9 / 600.3 ps at FF / SS, about 40 ps later than in top-31. The port flops stood
within 20.0 / 27.9 ps of their mean at FF / SS, and the sample stages within 9.0 / 15.2 ps.

Hold repair after the tree under the flow's constraints placed 1,827 buffers and stopped at
-36.0 ps (RSZ-0064), most misses on input paths into ``u_ul_bus/u_input`` and ``u_ring_ctrl``
that the later clock made tighter; the shift session placed 121 and met hold at +10.01 ps.

Route
-----

The global route had no overflow (982 mm). The detailed route fell to 0 violations after its
iteration 7 (15,162, 2,342, 1,494, 75, 9, 9, 10, 0) in 59 minutes at 16.2 GB.

Repair stage
------------

On the extracted wires, the flow session's clock step delayed the four columns by 6 to 8 buffers
each, from -102.8, -69.6, -70.7 and -92.9 ps to within 5.6 ps of the other core clock flops' mean
over both corners, and moved 49 port flops more than 38 ps from their clock's mean to nearer
leaves (6 stayed, no leaf nearer within 40 um). Setup then went from -155.6 ps to -17.1 ps by
resizing 597 cells and swapping 105 pin pairs; hold repair placed 555 buffers, its cap of 1% of
the cells, and left -60.3 ps.

The scan session then put 83 buffers ahead of scan data inputs under 3 ps of hold and routed the
2,242 nets left without wires: 14,984, 6,274, 15,983, 7,047, 6,739, 6,199 and then 6,182
violations in every one of the next 62 iterations (69 in all, 63 minutes, 18.1 GB). The route did
not converge and was not stopped; the final stage then wrote a GDS with those violations, which is
not fit for sign-off. On its extracted wires the stage reported setup -53.64 ps and hold -57.48 ps
under the flow's constraints, and hold -57.94 ps in shift. The repair stage at the top needs its
changes kept local, as on the slice, and an iteration bound on its route; the top is not signed
off on top-32.
