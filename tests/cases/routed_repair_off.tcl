# Routed repair turned off

# The routed layout goes to the check as the router left it, under a name of
# its own, so that the flow's database stays as it is.
set routed_repair 0
set stage_output 11_eco_repair_off
