include = "signoff/cfw_slice.limits.toml"
design = "designs/cfw_slice.json"

[files]
synth = "build/flow/cfw_slice/results/1_synth.v"
odb = "build/flow/cfw_slice/results/6_final.odb"
gds = "build/flow/cfw_slice/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.v"]
