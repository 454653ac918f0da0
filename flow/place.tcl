# Global placement

source flow/settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/3_pdn.odb
read_sdc $func_sdc
source $rc_settings

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Place for timing at the slow corner
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/4_gplace.odb
