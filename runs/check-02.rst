Flow gate on a wrong constraint
===============================

The flow's gate after placement reads each mode's constraints into the placed slice and stops on
a name that matches nothing, an unconstrained endpoint, an illegal macro or an open supply. To see
it fail, it read a copy of the functional constraints with one port misspelled
(``mac_tx_treddy``) into the placed slice of ``place-02``:

::

    [WARNING STA-0366] port 'mac_tx_treddy' not found.
    check: func constraints, 1 names match nothing
    check: FAIL names in /work/main/build/flow/try/bad_func.sdc match nothing
    Error: check_flow.tcl, 125 flow check failed in mode func

With the real constraints every mode passes on the same database.

The gate counts one group of endpoints apart. The bypass registers of the SRAM wrappers sit behind
a clock gate whose enable and test enable are ``test_mode``, which every mode holds. OpenSTA passes
no clock edge through such a gate, so the flow leaves those registers, and the paths they start,
untimed: 576 endpoints in functional use and BIST, and 1,088 in shift and capture, where the bypass
data reaches the bank output registers of ``cfw_local_read``. Sign-off times them. An endpoint
passes only when every start point of its fan-in is a register behind such a held gate.
