Top placed on the stitched slice's views, and fences for the sample bus
========================================================================

``top-04`` placed the top of ``synth-03`` again, now on timing views written from the slice of
``cts-02`` (scan chains stitched, clock tree built, before routing), with each sample bus stage put in
an inclusive placement region over its strip: the west margin, the channels after slices 1 and 3,
and the east margin. Global placement ignored the inclusive regions, and the first stage still
landed 240 to 595 um from the west edge:

::

    u_sample_in flops x from 240300 to 595458, n 264      (database units, 1000 a um)
    paths:   -269.7 ps     1 endpoints  sample_in[204] -> u_sample_in
    paths:   -127.5 ps     1 endpoints  u_sample_out -> sample_out[191]
    chains: pass, 16 chains, segments of 602 to 603 flops
    check: FAIL 13 unconstrained endpoints ({scan_out[2]} u_slice0/core_rst_n u_slice0/ring_rst_n)

The views from the stitched slice removed 15 of the 16 unconstrained ``scan_out`` endpoints of
``top-03``. Still unconstrained are ``scan_out[2]`` and the twelve reset pins of the slices, which the
top's constraints bound by ``set_max_delay`` alone. The slice's view has no check at those pins, so
the flow gate counts them as unconstrained. Neither is explained yet.

``top-05`` made the regions exclusive. Global placement then kept each stage in its strip, but
detailed placement failed (DPL-0036): the port buffers of ``sample_in`` and ``sample_out`` and other
cells placed in the channels belong to no group, and legalisation refuses them inside an exclusive
region. Adopting every cell that global placement left inside a fence (about 2,700 a strip) did not
legalise either. The fences were taken out again. The next attempt places each stage's registers by
script beside their pins or in their channel, before global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-03``
     - ``top-04``
     - ``top-05``
   * - slice views
     - ``cts-01``, no chains
     - ``cts-02``
     - ``cts-02``
   * - worst setup slack after placement repair, SS, ideal top clock
     - -207.1 ps
     - -193.7 ps
     - detailed placement failed
   * - unconstrained endpoints in each mode
     - 28
     - 13
     -
   * - chain check
     - pass
     - pass
     -
