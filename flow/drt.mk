# Detailed routing settings of both levels

# End detailed routing after its iteration 2, three iterations in all, in this first pass. On the
# slice the router stalled near 5,000 violations after its third iteration, at about an hour an
# iteration on 8 threads, so the routed databases go on to fill, GDS and sign-off with their
# violations listed.
DRT_VARS := DETAILED_ROUTE_END_ITERATION=2
