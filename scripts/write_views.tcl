# Hand-off views of one revision

source flow/settings.tcl
source flow/settings_closure.tcl

# Read the revision's layout, output folder and step
set top ascella_hmd
set database $::env(VIEWS_DB)
set view_dir $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
puts "write_views: $step of $database into $view_dir"

# Corners and modes
# The SRAM has a typical view only, which both corners take.
set corner_libs [dict create ss_100C_1v60 $slow_lib ff_n40C_1v95 $fast_lib]
set mode_sdcs [dict create]
foreach entry $::env(VIEWS_SDC) {
  lassign [split $entry =] mode sdc
  dict set mode_sdcs $mode $sdc
}

# Read a setting that only some steps need
proc step_option {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: the $::step step needs $name"
  }
  return $::env($name)
}

# Run the step
file mkdir $view_dir
source scripts/views_$step.tcl
puts "write_views: $step done"
