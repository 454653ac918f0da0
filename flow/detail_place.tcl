# Repair and detailed placement

source flow/settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/5_stitch.odb
read_sdc $func_sdc
source $rc_settings

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Repair slew, load and fanout, the scan enable and chains included
# The scan enable is freed for the repair alone, since sign-off judges the
# slew of its tree although the constraints hold it.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_controls]
repair_design
set_case_analysis 0 [get_ports $test_controls]

# Legalize
# Tie cells keep a site free on each side, because some neighbours break the
# n-well rule beside them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supplies of new cells and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $flow_dir/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $flow_dir/6_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_limits.rpt

write_db $flow_dir/6_dplace.odb
write_def $flow_dir/6_dplace.def
