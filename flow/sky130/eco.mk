# tcc on sky130hd: the ECO on the routed database

# Hold endpoints under 0.05 ns at any corner get a delay cell. The antenna
# rounds go on while a net is over the ratio, six rounds at most.
export TCC_ECO_HOLD_MARGIN = 0.05
export TCC_ECO_ANTENNA_ROUNDS = 6
