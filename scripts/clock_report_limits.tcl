# Clock tree and utilization limits

# Utilization
# The core starts at 44% with cells, taps and macros, and the floorplan check
# allows 2 points either way. Repair and the tree only add cells, so a lower
# figure means lost cells or another outline.
set core_utilization_min 0.42
# Standard cells may fill the free area up to the global placement's target
# density (place_density).
set free_utilization_max $place_density

# Clock tree
# The specification's clock section derives these from the 78 MHz timing
# budget, since the tree frozen at 75 MHz serves both revisions.
# Skew: the sign-off window for registers on port paths, 2% of 12.821 ns
# from the mean arrival. A spread within it keeps every register inside the
# window wherever the mean falls.
set clock_skew_max {slow 0.256 fast 0.256}
# Latency at the fast corner: the 5% early and late derates charge 10% of
# the latency that two registers do not share to each hold check, which the
# tightest register path's 0.174 ns of hold slack with ideal clocks must
# cover. At the slow corner: the tightest clock-gate enable has 0.644 ns of
# setup slack with ideal clocks, from which the gate's own 0.373 ns lead
# (0.354 ns derated) and 10% of the latency are taken.
set clock_latency_max {slow 2.90 fast 1.74}
