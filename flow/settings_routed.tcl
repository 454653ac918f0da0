# Routed repair settings

# Repair on the router's extraction
# The platform's rules gave 0.9% more total capacitance than the sign-off's
# slow-corner extraction of the same layout (R10), and serve both corners.
# The limit margins stay small, because a margin also buffers nets that meet
# their limit, and such nets, routed again around a congested column, broke
# the limit by up to 0.69 ns (R09).
set routed_rules $platform_dir/rcx_patterns.rules
set routed_slew_margin 5
set routed_cap_margin 5
set routed_repair 1
set routed_repair_passes 3

# Limit check in the open timer
# The router's timer gives a load pin its driver's slew, so the far loads of
# a long net are checked in OpenROAD, on an extraction with the kit's
# slow-corner rules. On the 75 MHz layout that check read no pin's slew
# lower than sign-off did, and 6 pins over 0.50 ns where sign-off found 4,
# so a margin of 1% only covers rounding.
set routed_check_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set routed_check_margin 1
set routed_slew_buffer sky130_fd_sc_hd__buf_8
