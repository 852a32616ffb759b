The top's mutant survivor 91 (tests-05)
=======================================

The mutants check of tests-04 on the top (d78ce71) left one survivor that earlier draws did not
make: number 91 of the control draw, ``'state == STATE_FLUSH' stuck at 0 in 'abort | (state ==
STATE_FLUSH)'``, in the logic of ``u_slice5.u_local_read.clear``. This run reads the unit's RTL
(``rtl/cfw_local_read.v`` of 1f4a181) and traces the change to the ports. No simulation or proof
ran for it. The RTL and the bench are unchanged.

What the term does
------------------

``clear`` empties the unit's read request, its landed-line flags (``held``) and its prefetch slots
and output register. It is ``abort | (state == STATE_FLUSH) | (state == STATE_IDLE)``. The unit
enters ``STATE_FLUSH`` only from ``STATE_FETCH`` on ``abort``, which is itself a term of ``clear``, and
leaves it for ``STATE_IDLE`` after exactly two cycles (``flush_wait`` set, then cleared). The mutant
drops ``clear`` in those two cycles alone.

Why no run can see it
---------------------

Say ``abort`` is high in cycle T, so that T+1 and T+2 are the flush cycles and T+3 the first idle
cycle. The clear of cycle T empties every register under ``clear``. In T+1 and T+2 the unit is not
active, so ``issue_now``, ``move_now``, ``load_beat``, ``pop`` and ``take`` are all low, and
without a clear:

- ``request_valid`` stays low, as it was cleared in T and no request issues;
- the slot flags, ``slot_head``, ``slot_tail``, ``fill``, ``out_full`` and ``word`` keep their
  cleared values, since their next values differ from the present only through those five
  signals;
- ``held`` takes on ``landing``, the line of a read that was going in cycle T. This is the only
  register that differs, from T+2 on.

``held`` is read only by ``bank_busy``, which feeds ``issue_now``, and by ``move_now``; both are
low outside ``STATE_FETCH`` and ``STATE_STREAM``. The unit reaches ``STATE_FETCH`` only from
``STATE_IDLE``, and every idle cycle clears ``held``, so in the first active cycle ``held`` is
empty in both designs and the two run alike from then on. The outputs of the unit read in the
flush and idle cycles (``bank_enable``, ``bank_address``, ``pick_valid``, ``local_tvalid``) do not
depend on ``held``. The mutant therefore changes no port of the unit, and no port of the slice or
the top, in a simulation without delays.

The term is kept: the design is not changed to remove a mutant. The survivor stays listed in
``signoff/pending`` beside 10, 16, 17 and 106, with this reason.

Top bench time
--------------

``signoff run signoff/cfw_top.toml -j 4 --only lock,design,bench`` on 747c9da (the RTL and bench of
tests-04), beside the slice's repair stage and a top placement on 3 threads, passed 17 of 17 items
with 37.8 s of simulator time (``rtl_simulation_s``) against the 40 s bound; tests-04 read 41 s
beside a 12-thread route.
