include = "signoff/cfw_top.limits.toml"
design = "designs/cfw_top.json"

[files]
synth = "build/flow/cfw_top/results/1_synth.v"
odb = "build/flow/cfw_top/results/6_final.odb"
gds = "build/flow/cfw_top/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.v"]
