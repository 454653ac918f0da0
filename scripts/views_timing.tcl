# Timing reports of one mode and corner

set mode [step_option VIEWS_MODE]
set corner [step_option VIEWS_CORNER]
set corner_lib [dict get $corner_libs $corner]
set sdc_file [dict get $mode_sdcs $mode]
set report_dir $view_dir/timing/${mode}_$corner
file mkdir $report_dir

read_liberty $corner_lib
read_liberty $sram_lib
read_db $database

# Time the mode at this corner alone, as sign-off does
set_mode $mode
define_scene $corner -mode $mode -liberty [list $corner_lib $sram_lib]
read_spef $view_dir/spef/${top}_$corner.spef
set clock_tree_built 1
read_sdc $sdc_file
write_sdc -mode $mode $report_dir/constraints.sdc

# Write the paths and the limits
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_clock_skew -setup -digits 3 > $report_dir/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $report_dir/clock_skew.rpt

# Summarize slack, clock and limits
proc report_text {args} {
  with_output_to_variable text $args
  if {[string trim $text] eq ""} {
    error "write_views: $args printed nothing"
  }
  return [string trim $text]
}
set clock [lindex [all_clocks] 0]
set sources [split [string trim [read [open $view_dir/spef/sources.txt]]] \n]
set lines [list "mode $mode, corner $corner, clock [get_name $clock], period [format %.3f [get_property $clock period]] ns"]
lappend lines "constraints $sdc_file"
lappend lines "parasitics [lindex $sources [lsearch -glob $sources "$corner *"]]"
foreach {side label} {max setup min hold} {
  lappend lines "$label [report_text report_worst_slack -$side -digits 3]"
  lappend lines "$label [report_text report_wns -$side -digits 3]"
  lappend lines "$label [report_text report_tns -$side -digits 3]"
}
lappend lines [format "mean clock arrival at the registers %.3f ns" [mean_clock_arrival [get_name $clock]]]
lappend lines "clock latency at the registers, derated"
lappend lines [report_text report_clock_latency -digits 3]
set violators [regexp -all -line {VIOLATED} [read [open $report_dir/limits.rpt]]]
lappend lines "pins over a slew, capacitance or fanout limit $violators"
set summary [open $report_dir/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
