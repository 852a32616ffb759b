Scan proofs on the placed top
=============================

Run ``exceptions-02`` left the top's scan exceptions open, since no placed top existed on the build
machine. This run takes the scan proofs of commit a727c31 to a top placed from commit 62b0482 on the
slice's early views (``3_place.odb``, placed on 4 threads), with the slice placed from the same
commit beside it::

    make scan-proof SCAN_PROOF_TOP_ODB=<top 3_place.odb> SLICE_VIEWS=<early views>
    make scan-proof-shift SCAN_PROOF_TOP_ODB=<top 3_place.odb> SLICE_VIEWS=<early views>

Both sessions of the top took under 10 s. The structural proof passes at both levels::

    scan-proof: pass cfw_slice: 17882 scan flops with SE from scan_en, 253 clock gates with the test enable from scan_en and 5 from test_mode with ENA, 18 lockup latches, 18 scan data loads of 34 scan inputs and lockups, 16 scan outputs, 0 blocks, 0 failures; 6 scan cells read in Liberty
    scan-proof: pass cfw_top: 9633 scan flops with SE from scan_en, 44 clock gates with the test enable from scan_en and 0 from test_mode with ENA, 39 lockup latches, 55 scan data loads of 55 scan inputs and lockups, 16 scan outputs, 6 blocks, 0 failures; 8 scan cells read in Liberty

The shift check passes on the top and fails on the slice as in ``exceptions-02``::

    scan-proof-shift: 19310 of 19310 pins timed for setup; 0 untimed: 0 of registers below the SRAM bypass gates that test_mode holds open, 0 test enables of those gates, which test_mode holds at 1, 0 scan data pins that a bypass register launches, 0 others
    scan-proof-shift: pass cfw_top
    scan-proof-shift: FAIL cfw_slice

The exception table's backing rules now give the top's ``scan_out`` setup false path, its setup
false paths to scan data pins in func and mbist, and its flow false path from ``test_mode`` and
``scan_en`` as backed. Capture still rests on the tester's protocol. The top's flow false path on
scan inputs is backed at the top, while the slices' own scan pins remain the slice's miss
(``flow:scan_proof_shift``).

.. list-table::
   :header-rows: 1

   * - Exception, top
     - Modes
     - exceptions-02
     - exceptions-03
   * - Setup false path to ``scan_out``
     - func, capture, mbist
     - open: no placed top
     - backed by ``make scan-proof``
   * - Setup false paths to the scan data pins within each clock
     - func, mbist
     - open: no placed top
     - backed by ``make bench-modes`` and ``make scan-proof``
   * - Setup false paths to the scan data pins within each clock
     - capture
     - open
     - open: the tester's protocol
   * - Setup false path from ``test_mode`` and ``scan_en``
     - flow
     - open: no placed top
     - backed by ``make bench-modes`` and ``make scan-proof-shift``

Not checked: the top was placed on the slice's early views, not the routed slice's, and the proofs
have not run on a top clock tree or routed database. ``doc/exceptions.rst`` is not regenerated,
since the generator needs both levels' final databases.
