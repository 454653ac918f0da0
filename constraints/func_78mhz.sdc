# Functional mode at 78 MHz, for the timing of the ECO revision

set func_period 12.821
source [file join [file dirname [info script]] func.sdc]

# Keep the 75 MHz setup uncertainty, 15 ps above 3% of this period
set_clock_uncertainty -setup 0.40 [get_clocks clk]
