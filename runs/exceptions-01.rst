Timing exceptions of both levels
================================

``make exception-table RUN=exceptions-01`` ran with the generator of commit db5d990 on the final
databases of ``final-01`` and ``final-top-01`` (``6_final.odb``), the top with the slice's slow view
from ``final-01``. Ten OpenSTA sessions, one for each level and mode, ran two at a time on one thread
each and took 6 minutes together. Every session passed, and the run wrote the tables of *Peony-CFW
plan*, *Timing exceptions*::

    exceptions: pass cfw_slice func, 14 exceptions
    exceptions: pass cfw_slice shift, 5 exceptions
    exceptions: pass cfw_top func, 20 exceptions
    exceptions: pass cfw_top flow, 20 exceptions
    exceptions: cfw_slice: 62 exceptions over its modes, 95570 endpoint changes in all
    exceptions: cfw_top: 86 exceptions over its modes, 50393 endpoint changes in all

The four sign-off modes of the slice hold 48 exceptions, the number that sign-off's exceptions check
gives in run ``signoff-03``. Sign-off counts 12,966 excepted endpoints there, which this run does not
reproduce: this count is taken for each exception and mode, setup and hold apart, and includes the
endpoints whose slack a case analysis changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Exceptions
     - Endpoint changes
     - Exceptions that change no check
   * - slice
     - func
     - 14
     - 15,331
     - 4
   * - slice
     - capture
     - 14
     - 21,102
     - 4
   * - slice
     - mbist
     - 15
     - 15,332
     - 4
   * - slice
     - shift
     - 5
     - 8,242
     - 2
   * - slice
     - flow
     - 14
     - 35,563
     - 4
   * - top
     - func
     - 20
     - 9,198
     - 6
   * - top
     - capture
     - 20
     - 10,458
     - 6
   * - top
     - mbist
     - 20
     - 9,198
     - 6
   * - top
     - shift
     - 6
     - 1,245
     - 3
   * - top
     - flow
     - 20
     - 20,294
     - 8

Every crossing exception ends at the first stage of a synchronizer, at a register that loads a
field held by the ring node's handshake, or at a scan input where a chain changes clock domain.
Five kinds of exception change paths within one clock and have neither a proof nor a bench
assertion, so they stand open in the plan: the setup false path to ``scan_out`` at both levels, the
case analysis on ``test_mode``, ``scan_en`` and ``bist_run``, and the flow's setup false path to the
scan inputs. The hold false paths on the inputs without a clock and the clock groups change no
check, and the case analysis on ``bist_run`` changes only ``bist_run_q``.

``make exception-fault`` then ran on the slice's database with the generator of commit 97faa74,
which differs only in how it names the file of such a failure. The writer added a bound from
``ring_clk`` to ``mac_tx_tvalid`` to the functional constraints, and the table failed as it must::

    exceptions: FAIL cfw_slice: cfw_slice_func_fault.sdc:81 matches nothing in any mode

The counts come from the slow corner without parasitics and compare the worst path to each endpoint,
so a case analysis that changes a path other than an endpoint's worst one is not counted. The fast
views and the slice's LEF were not read, since the top's database holds the slice's abstract.
