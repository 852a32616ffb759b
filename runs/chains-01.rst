Chain check against synchronizer first stages at a clock change
===============================================================

The scan script kept a synchronizer's first stage only off a chain's end. A first stage can also
stand at the end of a domain's run inside a chain, where it feeds a lockup latch, or at the start of
a run, right after a lockup or the ``scan_in`` port. Sign-off's crossing check failed the top on the
first of these (chain 11 in ``signoff-top-02``), and the slice's worst functional setup path of
``signoff-03`` ran from ``scan_in[1]`` into the ring node's acknowledge synchronizer.

The chain check (``scripts/check_chains.tcl``) now fails a first stage that follows a segment's
start or a lockup, or that feeds a lockup. Run on the placed databases of the first pass (the slice
of ``place-04`` rebuilt by ``cts-03``, and the top of ``top-06``), which the old check passed, it
fails both:

::

    chains: FAIL chain 1: synchronizer first stage u_ring_node/u_acknowledge_sync/stage1$_SDFF_PP0_ follows the segment's start
    chains: FAIL 1 problems

    chains: FAIL chain 1: synchronizer first stage u_mbist_ctrl/u_status_sync/stage1\[7\]$_SDFF_PP0_ follows a lockup
    chains: FAIL chain 9: synchronizer first stage u_mbist_ctrl/u_status_sync/stage1\[15\]$_SDFF_PP0_ follows the segment's start
    chains: FAIL chain 11: synchronizer first stage u_mbist_ctrl/u_status_sync/stage1\[24\]$_SDFF_PP0_ feeds lockup scan_lockup_11_27
    chains: FAIL 3 problems

The scan script (``flow/scan_chains.tcl``) now moves the nearest other register of the run to each
end of every domain's run, and stops with an error on a run that holds only first stages. The
rebuilt slice's chains are in ``place-05``.
