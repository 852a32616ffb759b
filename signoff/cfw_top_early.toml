# The top's early run, which needs no slice views: CI runs it before any slice is routed
include = "signoff/cfw_top.common.toml"
name = "cfw_top"
design = "designs/cfw_top.json"

[[macro]]
name = "cfw_slice"
