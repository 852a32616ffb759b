# Settings shared by the top's full and early runs
include = "signoff/cfw_top.limits.toml"

[files]
synth = "build/flow/cfw_top/results/1_2_yosys.v"
odb = "build/flow/cfw_top/results/6_final.odb"
gds = "build/flow/cfw_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cfw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cfw_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/cfw_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/cfw_top_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.v"]

# Scan enable and scan data of the scan flops are wired after floorplan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after floorplan and the chains are stitched after placement, so scan_out is tied low in the RTL, whose slices all take their scan inputs from the scan_in ports; the chains rewire those inputs, which the slices ignore with scan_en at 0"

# Lockup latches of the scan chains (DLLx1), added with the chains after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the ends of chain segments and where a chain changes clock, added by the scan script after placement; transparent while the clock is low, they hold the last bit for half a cycle so that shift holds across the segment"

# Register accesses are whole 32-bit words
[[allow]]
what = "unread_input"
names = ["ring_paddr[0]", "ring_paddr[1]"]
reason = "every register is a 32-bit word, so the ring controller decodes the access address from bit 2 up and leaves the byte offset unread"

# Clock-domain crossings at the top (core_clk, ring_clk and tck are unrelated). Crossings inside the
# slices are judged at the slice's own sign-off.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_ctrl.u_node.u_core_reset_copy.stage1", "u_ring_ctrl.u_node.u_core_reset_copy.stage2"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronisers, one in each clock domain that it resets"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func", "mbist"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchroniser on ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode at 1 the reset synchronisers are bypassed, so that the tester drives the registers' resets straight from the reset ports and holds them inactive through shift and capture"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.ring_rst_n"]
reason = "each slice takes the raw resets and releases them through its own synchronisers, which the slice's sign-off judges"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's asynchronous reset (design review R4): it resets the TAP state, instruction and BIST command registers whether tck runs or not, and is released with tck stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_node.request_level", "u_ring_ctrl.u_node.acknowledge_level"]
reason = "the ring controller's handshake levels, each into a two-stage synchroniser (cfw_sync) in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_node.request_data", "u_ring_ctrl.u_node.request_address", "u_ring_ctrl.u_node.request_write"]
reason = "the request's fields are held on ring_clk from before request_level rises until the acknowledge returns, and core_clk loads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_node.read_hold"]
reason = "the read answer is held on core_clk from before acknowledge_level rises until the request falls, and ring_clk loads it only on the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run_command", "u_tap.bist_start_toggle"]
reason = "the BIST run level and start toggle cross from tck to core_clk, each through a two-stage synchroniser; the start is a toggle, so a missed edge is not possible"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.status"]
reason = "each status bit crosses into tck through a two-stage synchroniser of its own; the fail bits settle two core_clk cycles before done rises and no longer change while it is set, and the paths differ by at most one core_clk period, so a capture that shows done shows every fail bit of the run"

[[crossing]]
scheme = "other"
from = ["u_slice*.scan_out", "scan_lockup_*"]
to = ["u_slice*.scan_in"]
reason = "scan data between chain segments, which moves only in shift mode, where a lockup latch ends every segment; the slices' views carry no case analysis, so their scan pins keep clocks in every mode"
