Local start behind a stall that begins at or after the start (tests-04)
=======================================================================

The mend of tests-02 made ``transit_busy`` count a beat that ``mac_tx`` had held back in the cycle
before. That covers a stall already in progress, but not one that begins in the start cycle or in
the few cycles after it, while beats of the frame ahead are still in the merge register and the
egress stages. The started packet then waits out the whole stall, past its gate's close, past its
deadline under ``HEAD_LIMIT``, and ahead of transit that arrived in the stall.

Mend
----

Commit e299a0f starts a local packet only when the merge register and the egress stages (PTP, FCS,
output and skid registers) hold no beat, through a new flag ``egress_empty`` from ``cfw_egress``.
The first beat of the packet is then valid at ``mac_tx`` within the four register stages that the
insertion margin and the 16 ns lead assume, whatever ``mac_tx_tready`` does. The registered
``tx_stall`` term in ``transit_busy`` is removed: an empty output register implies it. Condition 2
of *Local uplink* in *Peony-CFW interface* now reads at the ports (f8c8d60).

Test
----

The ``stalls`` run's ``held_start`` part of the slice bench (3bb18b9) adds four cases, written from
the specification, with ``mac_tx`` at line rate. "Delay N" is a stall of ``mac_tx_tready`` that
begins N cycles after the last beat of frame A is taken at ``mac_rx``.

.. list-table::
   :header-rows: 1

   * - Case
     - On the RTL of ad4938e
     - On e299a0f
   * - gate: 1.5 us windows in 8 us, 600-cycle stall, delays 4 to 14
     - delays 11 to 14 fail, the packet valid at ``mac_tx`` up to 148 ns after its gate closed
     - pass, each packet valid 16 to 153 ns into its next window
   * - expiry: ``HEAD_LIMIT`` 100 ns, deadline 150 ns after arrival, delays 9 to 14
     - delays 11 to 14 fail, sent 398 ns past the deadline, ``UL_SENT`` one high and
       ``HEAD_EXPIRED`` one low
     - pass, every head expires unsent
   * - transit: 200-byte A, 80-cycle stall, 1,000-byte B 28 cycles in, delays 9 to 14
     - delays 11 to 14 fail, the packet 56 cycles after B began, B dropped whole
       (``TRANSIT_DROPS`` one high)
     - pass, B leaves whole about 388 cycles ahead of the packet
   * - random ``tready``, 6,000 cycles of transit and local packets
     - fails, a transit frame that began 30 cycles before a packet left after it
     - pass, seeds 1 to 24

The existing parts of the bench pass on both RTLs. On e299a0f ``signoff run --only
lock,design,bench`` passes the slice bench, 16 of 16 items in 12 runs, 16.4 s of simulator time; the
``stalls`` run grows from 31.0 to 74.5 us of simulated time. On 3bb18b9, with a 12-thread slice
route beside it, ``signoff run --only lock,design,bench,mutants -j 2`` passes the slice's bench and
mutants: 29 of 30 mutants caught (96.7%), every control mutant, and survivor 10 of tests-03 again.
The top bench passes 17 of 17 items, with 41 s for its runs in all under that load (34.2 s in
tests-03), over the 40 s that the bench's time should stay under. The top's mutants, run with
``-j 2`` on d78ce71 beside the slice's repair stage, pass at 93.3% (28 of 30) and 90% of the
control mutants (18 of 20). Survivors 16, 17 and 106 are those of tests-03 (106 was numbered 105
there). Survivor 91 is new: ``state == STATE_FLUSH`` stuck at 0 in the clear of slice 5's local
read unit (``rtl/cfw_local_read.v``, line 139). No test catches it yet and no analysis has shown it
unobservable at the ports, so it stands as a miss of the top bench. By the bench's counting the faulty
window is delays 11 to 14, about two cycles later than the input described for the fault, since
the bench counts from the cycle in which the last beat is taken.

Limits
------

The existing scoreboard judges a local start at the first beat taken at ``mac_tx``, not at the first
beat valid there, which is the start that the specification defines. At delay 15 it fails the mended
design on a packet that was valid 360 ns before its gate closed, so the gate sweep stops at 14. The
random case's allowance of two cycles before the last beat ahead is the bench's own choice, and the
mended design comes within one cycle of it. Both are listed under the slice bench's limits in
*Peony-CFW verification*. The top bench shares the package that gained ``first_valid_tod``.
