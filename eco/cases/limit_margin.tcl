# Round settings of the first version of round 1
# The flow's 20% limit margins buffer nets that meet the limits on the
# sign-off extraction, and the new buffers' nets, routed again around the
# congested column next to the south pins, break the slew limit.

source eco/settings.tcl
set eco_slew_margin 20
set eco_cap_margin 20
