# Scan timing table of the integration guide

source scripts/views_liberty.tcl

# Read the guide and the shift-mode models, one for each corner
set doc_file [lindex $argv 0]
set model_files [lrange $argv 1 end]
if {[llength $model_files] == 0} {
  puts "views_shift_table: FAIL no models given"
  exit 1
}

# Read every table at these slews and load
# The scan ports are taken at ideal edges and at the 20 fF load of the
# block's own constraints.
set conditions {
  input_net_transition 0.0 related_pin_transition 0.0 constrained_pin_transition 0.0
  total_output_net_capacitance 0.020
}

# Interpolate linearly between the two index entries around a value
proc index_step {index value} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} { return [list 0 0 0.0] }
  set low 0
  while {$low < $last - 1 && [lindex $index $low+1] < $value} { incr low }
  set low_value [lindex $index $low]
  set high_value [lindex $index $low+1]
  return [list $low [expr {$low + 1}] [expr {($value - $low_value) / double($high_value - $low_value)}]]
}

# Read one table of a timing group at the conditions above
proc table_value {text group table} {
  set pattern $table
  append pattern {\(([^)]*)\) *\{\s*values\(([^;]*)\);}
  if {![regexp $pattern $group -> template numbers]} {
    error "views_shift_table: no $table table"
  }
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $numbers] {
    lappend rows [split [string trim $row \"] ,]
  }
  set steps {}
  if {$template ne "scalar"} {
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0} {
      error "views_shift_table: no table template $template"
    }
    set body [group_at $text $start]
    foreach number {1 2} {
      if {![regexp "variable_$number : (\\w+);" $body -> variable]} continue
      regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> index
      lappend steps [index_step [split $index ,] [dict get $::conditions $variable]]
    }
  }
  if {[llength $steps] == 1 && [llength $rows] == 1} {
    set rows [lmap value [lindex $rows 0] {list $value}]
  }
  while {[llength $steps] < 2} { lappend steps {0 0 0.0} }
  lassign [lindex $steps 0] row_low row_high row_share
  lassign [lindex $steps 1] column_low column_high column_share
  set low [expr {[lindex $rows $row_low $column_low] * (1 - $column_share) + [lindex $rows $row_low $column_high] * $column_share}]
  set high [expr {[lindex $rows $row_high $column_low] * (1 - $column_share) + [lindex $rows $row_high $column_high] * $column_share}]
  return [expr {$low * (1 - $row_share) + $high * $row_share}]
}

# Take the largest or smallest value of an arc over the pins of a bus
proc bus_value {text pattern type timing tables pick} {
  set values {}
  foreach pin [model_pins $text $pattern] {
    foreach group [arc_groups $text $pin $type $timing] {
      foreach table $tables {
        lappend values [table_value $text $group $table]
      }
    }
  }
  if {[llength $values] == 0} {
    error "views_shift_table: no $timing $type arc on $pattern"
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Write one row for each corner
# A row names the parasitics that its model was written on, as the views'
# record of their sources gives them.
set table [list ".. list-table::" "   :header-rows: 1" "" \
  "   * - Corner" "     - ``scan_in`` setup (ns)" "     - ``scan_in`` hold (ns)" \
  "     - ``scan_out`` clock to output, min (ns)" "     - ``scan_out`` clock to output, max (ns)" \
  "     - Parasitics"]
foreach file $model_files {
  set text [read [open $file]]
  set header [liberty_header $text]
  if {![dict exists $header default]} {
    puts "views_shift_table: FAIL $file has no operating conditions"
    exit 1
  }
  set corner [dict get $header default]
  set sources_file [file join [file dirname [file dirname $file]] spef sources.txt]
  set sources [split [read [open $sources_file]] \n]
  set source [lindex $sources [lsearch -glob $sources "$corner *"]]
  if {[string match "* sign-off extraction *" $source]} {
    set parasitics "sign-off extraction"
  } elseif {[string match "* nominal extraction *" $source]} {
    set parasitics "the flow's nominal extraction (estimate)"
  } else {
    puts "views_shift_table: FAIL $sources_file gives no parasitics for $corner"
    exit 1
  }
  set values [list \
    [bus_value $text scan_in* setup_rising late {rise_constraint fall_constraint} max] \
    [bus_value $text scan_in* hold_rising late {rise_constraint fall_constraint} max] \
    [bus_value $text scan_out* rising_edge early {cell_rise cell_fall} min] \
    [bus_value $text scan_out* rising_edge late {cell_rise cell_fall} max]]
  puts [format "views_shift_table: %-14s setup %7.3f  hold %7.3f  clock to output %7.3f to %7.3f ns" $corner {*}$values]
  lappend table "   * - $corner"
  foreach value $values {
    lappend table [format "     - %.3f" $value]
  }
  lappend table "     - $parasitics"
}

# Put the table between the guide's markers
set begin ".. Scan timing table, generated from the shift-mode models by scripts/views_shift_table.tcl"
set end ".. End of the scan timing table"
set text [read [open $doc_file]]
set from [string first $begin $text]
set to [string first $end $text]
if {$from < 0 || $to < $from} {
  puts "views_shift_table: FAIL $doc_file has no pair of scan timing table markers"
  exit 1
}
set text [string replace $text $from [expr {$to - 1}] "$begin\n\n[join $table \n]\n\n"]
set output [open $doc_file w]
puts -nonewline $output $text
close $output
puts "views_shift_table: [llength $model_files] corners in $doc_file"
