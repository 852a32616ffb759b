# Detailed routing settings of both levels

# No iteration bound: the router's first three iterations are its opening passes, so progress is
# judged from iteration 3 on, and a route whose violations stop falling is stopped and its cause
# fixed at placement
DRT_VARS :=
