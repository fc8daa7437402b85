# tcc on sky130hd: detailed routing

# Run r3 stopped the router after five iterations (79,862, 49,304, 46,438,
# 15,803, 5,161 and 2,668 violations), when the count was still halving in
# each iteration and each took under six minutes. The router now runs until it
# is clean or for 30 iterations at most, so a run that does not converge ends
# with its violations in the database for sign-off to report.
export DETAILED_ROUTE_END_ITERATION = 30
# Antenna repair after detailed routing, three rounds at most: each round
# reroutes the touched nets. Run r3 skipped it and left 131 nets over the
# ratio at sign-off; run r4, with two rounds, left one net (666 against 400).
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
