# Detailed routing settings of both levels

# No iteration bound: the router's first three iterations are its opening passes, so progress is
# judged from iteration 3 on, and a route whose violations stop falling is stopped and its cause
# fixed at placement
# Twelve threads: nine iterations of the slice took 6 hours on eight (run drt-05), and the route
# fits in memory beside three cores' other work
DRT_THREADS := 12
DRT_VARS := NUM_CORES=$(DRT_THREADS)
