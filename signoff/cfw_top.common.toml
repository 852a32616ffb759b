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
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after floorplan and the chains are stitched after placement, so scan_out is tied low in the RTL"

# Lockup latches of the scan chains (DLLx1), added with the chains after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the ends of chain segments and where a chain changes clock, added by the scan script after placement; transparent while the clock is low, they hold the last bit for half a cycle so that shift holds across the segment"
