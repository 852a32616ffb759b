# Routing settings of both levels, given on the flow's command line so that the stages before
# routing keep their input hashes

# No timing repair at global route: on the slice it swung between -37 and -81 ps for 870 passes
# without converging (run grt-01). The routed database is repaired instead, with extracted
# parasitics, in a scripted ECO stage.
ROUTE_VARS := SKIP_INCREMENTAL_REPAIR=1
