# Timing repair on the routed layout

set stage_input 10_droute
set stage_output 11_eco
set clock_tree_built 1
source flow/load_stage.tcl

# Repair on extracted wires, reroute and extract again
# The round aims at the setup margin at the slow corner and the hold margin
# at the fast one, and is kept only for a clear gain. It is a single round,
# because later rounds kept setup gains of 0.08 ns with pins over the slew
# limit.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args $extraction -route_args [list -output_drc $flow_dir/${stage_output}_drc.rpt] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports]

check_placement -verbose
global_connect
check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
