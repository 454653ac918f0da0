# Timing reports of a stage
# The stage sets stage_output before sourcing this file.

foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $flow_dir/${stage_output}_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 3 \
    > $flow_dir/${stage_output}_hold_$scene.rpt
  report_check_types -scene $scene -max_slew -max_capacitance -max_fanout -violators \
    > $flow_dir/${stage_output}_limits_$scene.rpt
}

# Print the summary that the run records quote
puts "stage $stage_output"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
