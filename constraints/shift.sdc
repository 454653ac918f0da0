# Scan shift mode, 25 MHz

set period 40.0

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift selects the scan data of every flop, opens the clock gates and
# bypasses the reset synchronizer, with the reset released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] common.tcl]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports at the shares of the functional mode
set stream_inputs [get_ports {stream*_data[*] stream*_frame stream*_valid}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports stream*_ready]
set_output_delay {*}$outside -min 0 [get_ports stream*_ready]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_data[*] cfg_valid}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]
set hit_outputs [get_ports {hit_data[*] hit_lanes[*] hit_tag[*] hit_last hit_status hit_valid}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports hit_ready]
set_input_delay {*}$outside -min 0 [get_ports hit_ready]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $hit_outputs
set_output_delay {*}$outside -min 0 $hit_outputs
