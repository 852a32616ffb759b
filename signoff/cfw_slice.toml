include = "signoff/cfw_slice.limits.toml"
design = "designs/cfw_slice.json"
# Tool time-outs scaled for the slice: its activity simulation alone ran past the default (run signoff-01)
patience = 4

[files]
synth = "build/flow/cfw_slice/results/1_2_yosys.v"
odb = "build/flow/cfw_slice/results/6_final.odb"
gds = "build/flow/cfw_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cfw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cfw_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/cfw_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/cfw_slice_mbist.sdc"]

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
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after floorplan and the chains are stitched after placement, so scan_out is tied low in the RTL"

# Lockup latches of the scan chains (DLLx1), added with the chains after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the ends of chain segments and where a chain changes clock, added by the scan script after placement; transparent while the clock is low, they hold the last bit for half a cycle so that shift holds across the segment"

[[allow]]
what = "unread_input"
names = ["mac_rx_tkeep[0]"]
reason = "the parser takes the MAC's tkeep as contiguous from bit 0, as Ethernet MACs give it (only a frame's last beat is partial), so bit 0 is 1 on every valid beat and the byte count reads bits 3 to 1"

# Slice port budgets, derived in the plan's section of that name. The first entry is the loosest,
# since later entries may only tighten it. slice_id and the resets are bounded by set_max_delay.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["local_ul_*", "local_dl_*", "tod*", "timebase*", "bist_*"]
input_ns = [0.0, 0.4267]
output_ns = [0.0, 0.4267]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 2.5]


# Bit 0 of each downlink entry's keep is written as 1 on every write (lane 0 of a beat is always
# valid), so synthesis ties those register bits to 1; an unwritten entry is never read
[[retimed]]
registers = ["u_local_dl.entries[128]", "u_local_dl.entries[281]", "u_local_dl.entries[434]", "u_local_dl.entries[587]", "u_local_dl.entries[740]", "u_local_dl.entries[893]", "u_local_dl.entries[1046]", "u_local_dl.entries[1199]", "u_local_dl.entries[1352]", "u_local_dl.entries[1505]", "u_local_dl.entries[1658]", "u_local_dl.entries[1811]", "u_local_dl.entries[1964]", "u_local_dl.entries[2117]", "u_local_dl.entries[2270]", "u_local_dl.entries[2423]"]
reason = "synthesis replaced bit 0 of each stored keep field by a constant 1, which every write stores; the bits differ from the RTL only at power-up, in entries that are not read before they are written"

# Clock-domain crossings (core_clk and ring_clk are unrelated). The ring node passes register
# accesses by a four-phase handshake: request_level and acknowledge_level each cross through a
# two-stage synchroniser, and the request's fields and the read answer are held while the level
# that qualifies them crosses.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_ring_node.u_core_reset_copy.stage1", "u_ring_node.u_core_reset_copy.stage2"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronisers, one in each clock domain that it resets"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchroniser on ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode at 1 the reset synchronisers are bypassed, so that the tester drives the registers' resets straight from the reset ports and holds them inactive through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_level", "u_ring_node.acknowledge_level"]
reason = "the handshake's two levels, each into a two-stage synchroniser (cfw_sync) in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_address", "u_ring_node.request_write"]
reason = "the request's fields are held on ring_clk from before request_level rises until the acknowledge returns, and core_clk loads them only on the synchronised request_seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
reason = "the read answer is held on core_clk from before acknowledge_level rises until the request falls, and ring_clk loads it into response_data only on the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "the node number is tied off by the top for each slice and never changes"
