# Routed layout timed at 78 MHz

source flow/settings.tcl
source flow/settings_closure.tcl

set db_file $::env(TIME_DB)
set report_dir $::env(TIME_DIR)
file mkdir $report_dir

read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $db_file

# Functional mode at both corners
set_mode func
define_scene slow -mode func -liberty [list $slow_lib $sram_lib]
define_scene fast -mode func -liberty [list $fast_lib $sram_lib]

# Parasitics from the sign-off extraction where given, else the router's own
# The constraints follow, so that the port budgets count from the routed
# tree's mean arrival.
if {[info exists ::env(TIME_SPEF_SLOW)] && $::env(TIME_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(TIME_SPEF_SLOW)
  read_spef -corner fast $::env(TIME_SPEF_FAST)
  set parasitics "sign-off SPEF"
} else {
  source $rc_settings
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir $::env(TIME_DIR)
  write_spef $::env(TIME_DIR)/router.spef
  read_spef $::env(TIME_DIR)/router.spef
  set parasitics "router extraction"
}
set clock_tree_built 1
read_sdc constraints/func_78mhz.sdc

# Collect the failing setup endpoints and the instances on their worst paths
set failing [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1]
set worst 0.0
set total 0.0
set instances [dict create]
set endpoints [open $report_dir/endpoints.tsv w]
puts $endpoints "endpoint\tslack_ns\tinstances"
foreach path $failing {
  set on_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      set name [get_full_name $inst]
      if {[lsearch -exact $on_path $name] < 0} {
        lappend on_path $name
        dict incr instances $name
      }
    }
  }
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  puts $endpoints [format "%s\t%.3f\t%d" [get_full_name [get_property $path endpoint]] $slack [llength $on_path]]
}
close $endpoints

set names [open $report_dir/instances.txt w]
foreach name [lsort [dict keys $instances]] {
  puts $names $name
}
close $names

# Count against the design's cells
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
}

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $report_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $report_dir/hold_fast.rpt

set summary [open $report_dir/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "period 12.821 ns, setup uncertainty 0.40 ns, parasitics: $parasitics"
  puts $channel [format "setup WNS slow: %.3f ns, TNS %.3f ns" $worst $total]
  puts $channel "failing setup endpoints at the slow corner: [llength $failing]"
  puts $channel "instances on their worst paths: [dict size $instances] of $cells cells"
  puts $channel [format "share of the cells: %.2f%%" [expr {100.0 * [dict size $instances] / $cells}]]
}
close $summary
