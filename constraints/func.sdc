# Functional mode, 75 MHz

# Period
# The 78 MHz timing of the routed layout sets func_period before reading this
# file.
if {[info exists func_period]} {
  set period $func_period
} else {
  set period 13.333
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan and test controls are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Streams 0 to 3
set stream_inputs [get_ports {stream*_data[*] stream*_frame stream*_valid}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports stream*_ready]
set_output_delay {*}$outside -min 0 [get_ports stream*_ready]

# Configuration channel
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_data[*] cfg_valid}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Hit bus
set hit_outputs [get_ports {hit_data[*] hit_lanes[*] hit_tag[*] hit_last hit_status hit_valid}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports hit_ready]
set_input_delay {*}$outside -min 0 [get_ports hit_ready]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $hit_outputs
set_output_delay {*}$outside -min 0 $hit_outputs

# Scan chains, idle in this mode
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and only reaches the three flops of the
# reset synchronizer. It is anchored to the clock's source edge with no
# delay, not to the mean arrival, because its path gets a bound of half a
# period to their reset pins instead of a clocked budget, and the tree's
# latency is no part of that bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {0.50 * $period}] -from [get_ports rst_n]
# The synchronizer releases the reset, so the raw input has no hold relation
# to the clock.
set_false_path -hold -from [get_ports rst_n]
