# Timing model of one corner

set corner [step_option VIEWS_CORNER]
set corner_lib [dict get $corner_libs $corner]
set work_dir $view_dir/work/$corner
file mkdir $work_dir $view_dir/lib

# Derive the view constraints
# A driving cell on the clock port counts into every arc of the model, and
# one on the data ports into the checks, so the model is written from a copy
# of the main mode's constraints without set_driving_cell. The copy takes
# every constraint file of that folder, so that the files the mode sources
# from its own folder are filtered as well.
set sdc_file [dict get $mode_sdcs $main_mode]
set sdc_copy $work_dir/sdc
file mkdir $sdc_copy
set dropped 0
foreach source_file [glob [file dirname $sdc_file]/*.sdc [file dirname $sdc_file]/*.tcl] {
  set lines {}
  foreach line [split [read [open $source_file]] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  set copy [open $sdc_copy/[file tail $source_file] w]
  puts -nonewline $copy [join $lines \n]
  close $copy
}
puts "write_views: $dropped set_driving_cell lines left out of the view constraints"

read_liberty $corner_lib
read_liberty $sram_lib
read_db $database

# Time the main mode at this corner alone
# With several corners in one session, the model of one corner takes clock
# delays from the other.
set_mode $main_mode
define_scene $corner -mode $main_mode -liberty [list $corner_lib $sram_lib]
read_spef $view_dir/spef/${top}_$corner.spef
set clock_tree_built 1
read_sdc $sdc_copy/[file tail $sdc_file]

# Stop on a driving cell that the constraints still set
write_sdc -mode $main_mode $work_dir/view.sdc
if {[regexp {set_driving_cell} [read [open $work_dir/view.sdc]]]} {
  error "write_views: the view constraints still set a driving cell, see $work_dir/view.sdc"
}

# Write the model
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $view_dir/lib/${top}_$corner.lib
