include = ["signoff/cfw_top.common.toml", "signoff/cfw_top.bumps.toml"]
# Tool time-outs scaled for the top with six hardened slices
patience = 8
design = "designs/cfw_top.json"

# The slice is a hardened block, with views written from its routed database one corner a session
[[macro]]
name = "cfw_slice"
lef = "build/flow/cfw_slice/results/cfw_slice.lef"
gds = "build/flow/cfw_slice/results/6_final.gds"
lib = { slow = "build/flow/cfw_slice/results/cfw_slice_slow.lib", typical = "build/flow/cfw_slice/results/cfw_slice_typ.lib", fast = "build/flow/cfw_slice/results/cfw_slice_fast.lib" }
