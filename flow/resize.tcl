# Timing repair after the clock tree

set stage_input 7_cts
set stage_output 8_resize
set clock_tree_built 1
source flow/load_stage.tcl

# Buffer every switching port, then repair limits, setup with the margin and
# hold at the fast corner
# A port must meet a buffer before its logic, which repair alone does not
# give every port. The constraints were read with the tree built, so the
# port budgets follow its mean arrival.
estimate_parasitics -placement
buffer_ports
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair limits again after timing repair
# Timing repair sizes down cells that it does not time, such as those of the
# scan enable's tree, and its hold buffers add load.
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
