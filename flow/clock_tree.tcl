# Clock tree

set stage_input 6_dplace
set stage_output 7_cts
source flow/load_stage.tcl

# Build the tree from the west-edge root
# The SRAM clock pins are sinks of the same tree, balanced against the
# registers that launch into them and capture their read data.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Legalize the tree's buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report the tree
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
