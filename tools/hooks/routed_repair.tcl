# Routed timing repair

# Repair on extracted wires, reroute and extract again
# The router's own loop keeps a round only for a clear gain. One round only,
# because later rounds kept setup gains of 0.08 ns with pins over the slew
# limit.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args $extraction -route_args [list -output_drc $flow_dir/${stage_output}_drc.rpt] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
