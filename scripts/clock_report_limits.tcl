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
# The port budgets count from the mean clock arrival, so every sink, register
# or macro pin, is held within the bound to which the tree is built.
set clock_skew_max 0.25
# The 5% early and late derates open up to a tenth of the latency that two
# registers do not share. Up to 4 ns of insertion delay keeps that within the
# 0.40 ns setup uncertainty.
set clock_latency_max 4.0
