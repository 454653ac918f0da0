# Slew, load and fanout of the routed layout

source flow/settings.tcl
source flow/settings_closure.tcl
source flow/settings_routed.tcl
set def_file $::env(LIMITS_DEF)
set spef_file $::env(LIMITS_SPEF)
set mode $::env(LIMITS_MODE)
set report_file $::env(LIMITS_REPORT)
set margin $routed_check_margin
if {[info exists ::env(LIMITS_MARGIN)] && $::env(LIMITS_MARGIN) ne ""} {
  set margin $::env(LIMITS_MARGIN)
}

# Read the layout and the mode's constraints at the slow corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $def_file
set clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Extract with the kit's rules of the slow corner, or read that extraction
# The timer takes an extraction only through a SPEF.
if {![file exists $spef_file]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $routed_check_rules
  write_spef $spef_file
}
read_spef $spef_file

# Reduce each net by Arnoldi
# On the 75 MHz layout this gave every pin at least the slew that sign-off
# reports, over the 1,483 pins above 0.35 ns, where the default calculator
# gave up to 10.7% less.
set_delay_calculator arnoldi

# Tighten the slew limit of the constraints by the margin
set design_slew 0
foreach constraint_file [glob constraints/*.tcl constraints/*.sdc] {
  foreach line [split [read [open $constraint_file]] \n] {
    regexp {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} $line -> design_slew
  }
}
if {$design_slew <= 0} {
  puts "check_limits: FAIL no slew limit found in the constraints"
  exit 1
}
set slew_limit [expr {$design_slew * (1.0 - $margin / 100.0)}]
set_max_transition $slew_limit [current_design]

# Free the scan enable in shift mode
# Sign-off holds it by case analysis but still judges the slew of its tree.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $test_controls]
}

# Report the pins over a limit
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $report_file
set over 0
set channel [open $report_file]
while {[gets $channel line] >= 0} {
  if {[string match *VIOLATED* $line]} {
    incr over
    if {$over <= 20} {
      puts "check_limits: $mode over a limit: [string trim $line]"
    }
  }
}
close $channel
puts [format "check_limits: %s mode, slew limit %.4f ns after a %g%% margin, %d pins over a limit" \
  $mode $slew_limit $margin $over]
puts "check_limits: done"
