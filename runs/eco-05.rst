Repair stage with a setup guard in shift, on final-05's route (eco-04, eco-05)
==============================================================================

The repair stage ran twice on drt-09's routed database (the build of final-05), with
``make ECO=1 slice-abstract``, 8 threads for the sessions and 12 for the route. Both runs carry the
changes of commit aea4178: the shift session's setup uncertainty is raised by each clock's shift
period less its functional period, so that hold repair there keeps the functional setup window;
scan-only paths keep no setup check there; and hold repair in both sessions keeps 20 ps of setup
(``-setup_margin 20``). eco-05 adds commit b0049b2: setup repair sizes and swaps only.

Before repair, extracted, flow constraints: setup -34.02 ps at SS, hold -6.54 ps at FF.

.. list-table::
   :header-rows: 1

   * - Step
     - eco-04 (aea4178)
     - eco-05 (b0049b2)
   * - functional session
     - 76 buffers for 50 slew and 1 load miss; setup repair resized 458 cells, cloned 13 and
       inserted 5 buffers (RSZ-0062); 518 hold buffers; 2,343 nets touched
     - the same slew repair; setup repair resized 469 cells (RSZ-0062); 518 hold buffers; 2,352 nets
       touched
   * - shift session
     - hold -34.23 ps before, on the functional session's unrouted changes; 210 hold buffers
     - the same, 208 hold buffers
   * - route of every signal net
     - 0 violations after iteration 6
     - 33,249, 5,319, 3,845, 105, 2, 2, 0 violations; about 40 minutes at 36 GB
   * - after repair, extracted, flow constraints
     - setup -248.64 ps, hold +6.98 ps
     - setup -91.12 ps (total -1,392 ps), hold +6.20 ps

In eco-04 a gate clone, ``clone27195`` (AND4x1), drove 9 loads and 49 fF once routed, at 798 ps of
slew, on the path from ``u_regs/select_address[7]`` into ``u_regs/picked[4]`` (-248.6 ps). Commit
b0049b2 therefore keeps setup repair on the routed database to sizing and swaps.

In eco-05 the worst paths are the ``timebase`` input ports into ``timebase_q`` (-91.1 ps at
``timebase[33]``), each through four hold buffers of the functional session (``hold27710`` to
``hold27713``), which the setup margin did not stop: repair judged them on estimated wires for the
nets that it had changed, and the buffers' routed nets came out slower (``hold27712`` 106 ps into
12.4 fF). ``timebase_q[33]`` is clocked 63 ps before the core clock's mean at SS, so its port path
has about 300 ps. The register unit's paths into ``picked`` read -48.6 ps against -34.0 ps before.

Hold closes in both runs, and setup ends worse than it started. The stage therefore stays off by
default, and the slice of final-05 (no repair stage) is the one that the top and the sign-off of
this pass use. Each run's database was set aside.
