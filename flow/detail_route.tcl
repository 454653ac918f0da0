# Detailed routing

set stage_input 9_groute
set stage_output 10_droute
set clock_tree_built 1
source flow/load_stage.tcl

detailed_route -output_drc $flow_dir/${stage_output}_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt

write_db $flow_dir/$stage_output.odb
