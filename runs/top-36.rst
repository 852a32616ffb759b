The top's repair stage on top-35's route (top-36)
=================================================

From a checkout of commit bef2660 (dev build), on top-35's clean detailed route (``5_2_drt.odb``)
and final-09's slice views::

    make THREADS=10 DRT_VARS=NUM_CORES=12 top-final

The stage restarted from the routed database, as the Makefile's hash of its inputs had changed
since top-35's stopped attempt, and ran to GDS between 16:58 and 19:20.

Repair stage (``ECO=local``)
----------------------------

::

    sizing session, flow constraints, extracted wires with placement estimates for changed nets
      before repair              setup -168.31 ps (TNS -45,486.52 ps), hold -127.09 ps
      clock step                 sample columns delayed by 6 to 8 buffers each to within 6.1 ps of
                                 the other core clock flops' mean
      useful skew                14 clock gates delayed                          -> -131.17 ps
      sizing to 40 ps            354 resizes, 29 pin swaps                        -> -13.98 ps
                                 8 endpoints left, worst u_slice1/mac_tx_tready
      hold to 3 ps, 5% cap       838 buffers (RSZ-0064)                           -> -5.76 ps
                                 one endpoint left, u_slice3/mac_tx_tready
      nets touched               2,959
    scan session, shift constraints
      before                     hold -85.21 ps
      repair_design              19 buffers in 41 nets; 161 nets touched
    full reroute of 37,166 signal nets on their guides, 12 threads
      violations                 16,376, 2,503, 1,734, 58, 10, 9, 9, 0 (iterations 0 to 7)
      time, peak memory          1 h 58 min, 17.0 GB

Extracted timing after the reroute:

::

    flow constraints    setup -65.82 ps (TNS -10,757.52 ps), hold -30.14 ps
    shift constraints   hold -70.13 ps

A probe of the same database and extraction, grouping the misses by the units at their ends:

* setup: 276 endpoints from the downlink bus stages into ``u_dl_bus/u_output`` (worst
  ``g_slice[5].g_stage[1].u_stage/out_valid`` into ``entry1[1]``, -65.8 ps), the core reset's
  second synchroniser stage into the BIST controller, register clock gates and the time-of-day
  capture (-62.8 to -2.7 ps, about 45 endpoints), ``mac_tx_tready[1]`` and ``[0]`` into their slices
  (-13.6 and -8.4 ps) and two uplink bus stages (-16.1 ps);
* hold under the flow's constraints: the register ring's outputs (``ring_pready``, ``ring_prdata``,
  ``ring_pslverr``, -30.1 to -26.6 ps, 22 ports), ``mac_tx_tready`` and ``mac_rx_*`` into the slices
  (-22.7 ps at ``u_slice3/mac_tx_tready``, about 60 pins), 250 sample input registers (-8.8 ps) and
  a few local bus and scan hops;
* hold under the shift constraints: the same, and ``scan_in[8]`` into ``link_last[3]/SI`` at
  -70.1 ps.

The sizing session timed the nets that it changed by placement estimates under the extracted
wires, but the full reroute that follows changes every wire, so the stage ends 50 ps worse in setup
and 25 ps worse in hold than its own sessions saw. The ring outputs' hold reference, the ring clock's
mean arrival, moved with a leaf wire of the rerouted ring clock tree (162 ps of slew at
``link_valid[2]``).

The filler, final report and GDS followed (``6_final.gds`` at 19:20). Sign-off's netlist reader
then stopped on the final netlist: the scan session's buffer
``u_ul_bus/g_port[1].u_port/eco_scan_hold_034362`` drove a net of its own name. The renaming of
``flow/net_names.tcl`` was run by hand on a copy of ``6_final.odb`` (one net renamed; the GDS holds
no net names), and that copy is what signoff-top-04 read. The stage now runs
``flow/net_names.tcl`` again on a copy of its result ahead of the filler stage.

Touch-up trial, stopped (top-37)
--------------------------------

A touch-up stage at the top was tried from a Makefile change that did not land: from the repair
stage's result, an ``flow/eco_repair.tcl`` session under the flow's constraints as the slice's
touch-up (``ECO_SCOPE=sizing``, ``ECO_SIZING_MARGIN=20``, ``ECO_SCAN_HOLD_MARGIN=0``,
``LAYER_PARASITICS_FILE=flow/eco_touch_rc.tcl``, ``ECO_ROUTE=0``), then one under the shift
constraints (``ECO_SCOPE=scan``, ``ECO_ROUTE=1``), which routes both sessions' changes around the
existing wires::

    touch session        7 clock gates delayed, setup -65.82 -> -62.76 ps; 38 resizes and 13 pin
                         swaps -> -40.17 ps (RSZ-0062); hold -11.19 -> +0.04 ps with 21 buffers,
                         on its own estimate; 172 nets
    scan session         shift hold -73.20 ps before; 2 resizes, 6 buffers in 28 nets; 31 nets
    route around wires   212 nets; 1,528 violations at 80% of the first iteration after 44 min,
                         17.5 GB

A probe session on the same database and wires then ran the touch session's steps with setup
repair allowed to buffer (``repair_timing -setup -setup_margin 20 -skip_gate_cloning``, no route):
setup stopped at the same -40.17 ps (TNS -144.91 ps) with one instance added, and hold repair to
0 ps then added 21 buffers.

Sizing cannot reach the downlink bus paths into ``u_dl_bus/u_output``, which cross the die on long
wires, and the route around the existing wires was slow to converge. It was stopped when the machine
reached 40 of its 47 GB beside two sign-off runs, and the top was signed off on top-36 as it stands.
