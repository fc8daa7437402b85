# tcc on sky130hd: the ECO on the routed database

# Hold endpoints under 0.05 ns at any corner get a delay cell. The antenna
# rounds go on while a net is over the ratio, six rounds at most.
export TCC_ECO_HOLD_MARGIN = 0.05
export TCC_ECO_ANTENNA_ROUNDS = 6
# A net over the slew or capacitance limit on the extracted wires whose
# farthest load is more than this many um from its driver gets a buffer
# halfway (eco.tcl); a shorter one has its driver sized up one step.
export TCC_ECO_REPEATER_DISTANCE = 1000
