# Timing model of one mode and corner

set mode [step_option VIEWS_MODE]
set corner [step_option VIEWS_CORNER]
set model [step_option VIEWS_MODEL]
set corner_lib [dict get $corner_libs $corner]
set work_dir $view_dir/work/$model
file mkdir $work_dir $view_dir/lib

# Derive the view constraints
# A driving cell on the clock port counts into every arc of the model, and
# one on the data ports into the checks, so the model is written from a copy
# of the mode's constraints without set_driving_cell. The copy takes every
# constraint file of that folder, so that the files the mode sources from its
# own folder are filtered as well.
set sdc_file [dict get $mode_sdcs $mode]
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

# Time the mode at this corner alone
# With several corners in one session, the model of one corner takes clock
# delays from the other.
set_mode $mode
define_scene $corner -mode $mode -liberty [list $corner_lib $sram_lib]
read_spef $view_dir/spef/${top}_$corner.spef
set clock_tree_built 1
read_sdc $sdc_copy/[file tail $sdc_file]

# Stop on a driving cell that the constraints still set
write_sdc -mode $mode $work_dir/view.sdc
if {[regexp {set_driving_cell} [read [open $work_dir/view.sdc]]]} {
  error "write_views: the view constraints still set a driving cell, see $work_dir/view.sdc"
}

# Write the model
set model_file $view_dir/lib/$model.lib
write_timing_model -scene $corner -library_name $model -cell_name $top $model_file.new

# Read the corner's operating conditions from its cell library
source scripts/views_liberty.tcl
set kit_text [read [open $corner_lib]]
set kit_header [string range $kit_text 0 [string first "cell (" $kit_text]]
unset kit_text
set kit [liberty_header $kit_header]
foreach name {nom_process nom_temperature nom_voltage default} {
  if {![dict exists $kit $name]} {
    error "write_views: $corner_lib has no $name"
  }
}
set default_conditions [dict get $kit default]
set pattern {\moperating_conditions\s*\(\s*"?}
append pattern $default_conditions {"?\s*\)\s*\{([^\}]*)\}}
if {![regexp $pattern $kit_header -> body]} {
  error "write_views: $corner_lib has no operating_conditions group $default_conditions"
}
set group [list "  operating_conditions (\"$default_conditions\") \{"]
foreach line [split [string trim $body] \n] {
  if {[string trim $line] ne ""} { lappend group "    [string trim $line]" }
}
lappend group "  \}" "  default_operating_conditions : \"$default_conditions\";"

# Put them into the model's header
# The writer gives every model a nominal 1.80 V and 25 C, whatever the
# corner, so the header and the supply voltage are taken from the cell
# library instead.
set text [read [open $model_file.new]]
set cell_start [string first "\n  cell (" $text]
set header [string range $text 0 $cell_start]
if {[regexp {\moperating_conditions} $header]} {
  error "write_views: the written model already has operating conditions"
}
foreach name {nom_process nom_temperature nom_voltage} {
  if {[regsub "(\\n\\s*$name\\s*:\\s*)\[^;\]+;" $header "\\1[dict get $kit $name];" header] != 1} {
    error "write_views: the written model has no $name"
  }
}
set voltage [dict get $kit nom_voltage]
if {[regsub {(voltage_map\("VDD", *)[^)]+\)} $header "\\1$voltage)" header] != 1} {
  error "write_views: the written model has no supply voltage for VDD"
}
regsub {(\n\s*nom_voltage\s*:[^;]+;)} $header "\\1\n[join $group \n]" header
set output [open $model_file w]
puts -nonewline $output "$header[string range $text [expr {$cell_start + 1}] end]"
close $output
file delete $model_file.new
puts "write_views: $model at $default_conditions, $voltage V, [dict get $kit nom_temperature] C"
