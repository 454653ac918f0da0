# Filler and final views

set stage_input 11_eco
set stage_output final
set clock_tree_built 1
source flow/load_stage.tcl

# Fill the rows and join the new cells' supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Count the router's markers afresh
detailed_route -check_only -output_drc $flow_dir/${stage_output}_drc.rpt

# Write the views before extraction, which drops the router's patches
write_db $flow_dir/$stage_output.odb
write_def $flow_dir/$stage_output.def
write_verilog $flow_dir/$stage_output.v

# Time the routed layout on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage_output.spef
read_spef $flow_dir/$stage_output.spef
source flow/report_stage.tcl
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
