Slice repair stage on the mended RTL (eco-10, eco-11, signoff-16)
=================================================================

The slice of e299a0f was routed clean in drt-12 (0 violations after 7 iterations, 91 minutes on 12
threads). Its repair stage (``ECO=local``) ran twice on that route.

eco-10 (6853c05) read setup -32.30 ps and hold -7.94 ps on the extracted wires before repair. No
clock gate was delayed, since the ``u_regs`` picked gate had 10.9 ps of hold against a 10 ps
margin. Sizing reached -15.14 ps, and after the scan session's route setup read -29.13 ps and hold
+2.89 ps under the flow's constraints. 28 of the 29 misses ran from ``test_mode`` into the ring
node's response registers. Every sign-off mode holds ``test_mode`` by case analysis, so the one
functional miss was ``u_regs/select_address[0]`` into ``u_regs/picked[2]`` at -17.76 ps.

eco-11 (afd0ea7) leaves ``test_mode`` out of setup repair, as the scan inputs are. Sizing took setup
from -32.30 to +11.66 ps and hold repair left +3.02 ps. The scan session routed 199 nets, clearing
155 around a pin without access point, and setup then read -13.66 ps at two endpoints (TNS -15.10
ps), hold +2.95 ps:

::

    setup   -13.66 u_regs/select_address[8]$_SDFF_PN0_/QN -> u_regs/picked[2]$_DFF_P_/D
    setup    -1.44 u_regs/select_address[2]$_DFF_P_/QN -> u_regs/u_picked_gate/u_icg/ENA

Filler, GDS and the three views were written from it (final-07). ``signoff run --only
lock,design,corners,parasitics,slack,clocks,electrical -j 3`` on that layout (signoff-16) reads:

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    FAIL  slack        81 of 84 items passed
          fail setup/func/SS: -0.013656 ns, u_regs/select_address[8] to u_regs/picked[2]; 31 of 35497 endpoints miss
    PASS  corners      17 of 17 items passed

The clocks check had not reported when this was recorded, and no other check ran. The miss stands
in ``signoff/pending`` as ``cfw_slice:slack``. No layout picture of final-07 was made.
