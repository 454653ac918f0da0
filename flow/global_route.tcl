# Global routing, antenna and timing repair

set stage_input 8_resize
set stage_output 9_groute
set clock_tree_built 1
source flow/load_stage.tcl

# Route on reduced capacity
# Lower layers keep room for the detailed router's pin access, so that it
# converges in fewer passes.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/${stage_output}_congestion.rpt -verbose

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/${stage_output}_congestion_repair.rpt

# Protect long nets into gates with diodes
# The margin keeps the ratios clear of the limit after detailed routing.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt

estimate_parasitics -global_routing
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
