Top placed with its sample bus stages fixed
===========================================

The top was placed on the slice's views from the clock tree stage (``cts-03``), written by the
project's own script from an SDC without input drivers, one corner a session. Ahead of the first
global placement, each of the four sample bus stages is fixed in its strip, every register level
with its bit's pins (``flow/cfw_top/sample_stages.tcl``):

::

    sample: 264 bits, 4 stages
    sample: u_sample_in fixed at x 5.886 to 5.886 um, at most 0.135 um off its pins' height
    sample: u_sample_mid1 fixed at x 242.298 to 242.298 um, at most 0.135 um off its pins' height
    sample: u_sample_mid2 fixed at x 477.306 to 477.306 um, at most 0.135 um off its pins' height
    sample: u_sample_out fixed at x 713.718 to 713.718 um, at most 0.135 um off its pins' height

Global placement took about 25 minutes, much of it in routability passes (29 reverted
snapshots at a congestion near 1.01). In the functional mode the worst setup slack is -2.7 ps,
against -193.7 ps in ``top-04``, where the sample stages had drifted off the die edges. The flow's
repair after placement ended at -106.6 ps on the flow's own constraints, which leave ``scan_en``
free: its worst endpoints are the slices' ``scan_en`` pins and the scan enables of the sample
registers, which only shift mode times.

The flow gate fails in every mode on 18 unconstrained endpoints:

* the twelve reset pins of the slices, which ``report_checks`` times under their
  ``set_max_delay`` (618 ps of slack at SS on ``u_slice0/core_rst_n``) while ``check_setup``
  still lists them;
* chain 13's hops between slices (``scan_in[13]`` of slices 1 to 5) and the top's ``scan_out[13]``,
  since the slice's timing model has no arc on its ``scan_out[13]``. The cause inside the slice was
  not found in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-04``
     - ``top-06``
   * - worst setup slack at SS, functional mode, after placement
     - -193.7 ps
     - -2.7 ps
   * - unconstrained endpoints in every mode
     - 13
     - 18
