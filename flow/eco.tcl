# Timing repair on the routed layout

set stage_input 10_droute
set stage_output 11_eco
set clock_tree_built 1
source flow/load_stage.tcl

# Repair on extracted wires, reroute and extract again
# The repair aims at the setup margin at the slow corner and the hold margin
# at the fast one. The router's own loop stands in tools/ as a hook, which
# the Makefile names.
source $::env(ROUTED_REPAIR_HOOK)

check_placement -verbose
global_connect
check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
