# tcc on sky130hd: detailed routing

# Run r3 stopped the router after five iterations (79,862, 49,304, 46,438,
# 15,803, 5,161 and 2,668 violations), when the count was still halving in
# each iteration and each took under six minutes. The router now runs until it
# is clean or for 30 iterations at most, so a run that does not converge ends
# with its violations in the database for sign-off to report.
export DETAILED_ROUTE_END_ITERATION = 30
# No antenna repair after detailed routing in this stage: the ECO
# (eco.mk) starts from this stage's database, reroutes its changes and then
# repairs antennas with margin until no net is over the ratio, six rounds at
# most. Each round here ran the router over the whole die again: in run r14
# the three rounds (158, 7 and 1 diodes) took about 31, 15 and 17 minutes
# before the ECO repeated rounds of its own, 15 to 20 minutes each. Before
# the ECO existed, run r3 skipped this repair and left 131 nets over the
# ratio at sign-off, and run r4, with two rounds, left one net.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
