# Timing model headers and arcs at two corners

source flow/settings.tcl
source flow/settings_closure.tcl
source scripts/views_liberty.tcl

set faults 0
proc fault {text} {
  puts "views_check: FAIL $text"
  incr ::faults
}

# Read the models to check: for each mode, its name, then its slow and its
# fast model
# The first mode's models are named by their corner alone, the others by
# mode and corner.
if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
  puts "views_check: FAIL give a mode, a slow and a fast model, for each mode"
  exit 1
}
set corner_libs [list $slow_lib $fast_lib]
set first_mode [lindex $argv 0]

# Take the first entry of each table of one arc type on the pins that match
# a pattern, at the smallest slews and load, and return the largest or
# smallest of them
proc arc_value {text pattern type tables pick} {
  set values {}
  foreach pin [model_pins $text $pattern] {
    foreach group [arc_groups $text $pin $type late] {
      set table_pattern "(?:[join $tables |])"
      append table_pattern {\([^)]*\) *\{\s*values\(([^;]*)\);}
      foreach {match numbers} [regexp -all -inline $table_pattern $group] {
        lappend values [lindex [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers] 0]
      }
    }
  }
  if {[llength $values] == 0} { return "" }
  return [tcl::mathfunc::$pick {*}$values]
}

# Arcs to compare, by mode
# The fast model must be faster on every arc that a rule names. A setup or
# hold requirement at a pin takes the clock insertion delay off the data
# path, so it need not shrink at the fast corner: where the insertion delay
# is the larger, the requirement is negative and nearer 0 at the fast
# corner. A setup requirement is therefore compared with the late insertion
# delay added back (rule data), which leaves the data path's own share, and
# the shift mode's scan inputs only need their arcs.
set clock_arcs {
  "clk insertion delay, late"  clk max_clock_tree_path {cell_rise cell_fall}             max {faster positive}
  "clk insertion delay, early" clk min_clock_tree_path {cell_rise cell_fall}             min {faster positive}
  "minimum period"             clk minimum_period      {rise_constraint fall_constraint} max {faster positive}
}
dict set mode_arcs func [concat {
  "hit_ready setup + insertion" hit_ready setup_rising {rise_constraint fall_constraint} max {faster data}
  "hit_valid clock to output"  hit_valid rising_edge   {cell_rise cell_fall}             max {faster positive}
} $clock_arcs]
dict set mode_arcs shift [concat {
  "scan_out clock to output"   scan_out* rising_edge {cell_rise cell_fall}           max {faster positive}
} $clock_arcs]

# Arcs that every pin of a bus must have, by mode
dict set mode_pins func {}
dict set mode_pins shift {
  scan_in* {setup_rising late hold_rising late}
  scan_out* {rising_edge late rising_edge early}
}

foreach {mode slow_file fast_file} $argv {
  puts "views_check: $mode models [file tail $slow_file] and [file tail $fast_file]"
  if {![dict exists $mode_arcs $mode]} {
    fault "no arcs to compare for the mode $mode"
    continue
  }

  # Read both models
  set texts {}
  foreach file [list $slow_file $fast_file] {
    if {![file exists $file]} {
      fault "no model $file"
      exit 1
    }
    lappend texts [read [open $file]]
  }

  # Hold each header to its corner's cell library
  foreach file [list $slow_file $fast_file] text $texts kit_file $corner_libs {
    set kit [liberty_header [read [open $kit_file]]]
    set model [liberty_header $text]
    if {![dict exists $kit default]} {
      fault "$kit_file has no default operating conditions"
      continue
    }
    set corner [dict get $kit default]
    set expected ascella_hmd_$corner
    if {$mode ne $first_mode} { set expected ascella_hmd_${mode}_$corner }
    set result pass
    if {![dict exists $model library] || [dict get $model library] ne $expected} {
      set result FAIL
      fault "[file tail $file]: library [expr {[dict exists $model library] ? [dict get $model library] : {without a name}}], not $expected"
    }
    if {![dict exists $model default] || [dict get $model default] ne $corner} {
      set result FAIL
      fault "[file tail $file]: default operating conditions [expr {[dict exists $model default] ? [dict get $model default] : {missing}}], not $corner"
    }
    foreach {key kit_key label} {
      nom_voltage nom_voltage "nominal voltage" nom_temperature nom_temperature "nominal temperature"
      nom_process nom_process "nominal process" conditions_voltage conditions_voltage "operating voltage"
      conditions_temperature conditions_temperature "operating temperature"
      conditions_process conditions_process "operating process" supply nom_voltage "VDD supply voltage"
    } {
      if {![dict exists $kit $kit_key]} {
        set result FAIL
        fault "$kit_file has no $kit_key"
        continue
      }
      set wanted [dict get $kit $kit_key]
      if {![dict exists $model $key]} {
        set result FAIL
        fault "[file tail $file]: no $label, the corner's is $wanted"
        continue
      }
      set value [dict get $model $key]
      if {![string is double -strict $value] || abs($value - $wanted) > 1e-6} {
        set result FAIL
        fault "[file tail $file]: $label $value, the corner's is $wanted"
      }
    }
    set shown {}
    foreach key {default nom_voltage nom_temperature} {
      lappend shown [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
    }
    puts [format "  header %-34s %-14s %s V, %s C  %s" [file tail $file] {*}$shown $result]
  }
  lassign $texts slow fast

  # Look for the arcs of every bus pin
  foreach {pattern arcs} [dict get $mode_pins $mode] {
    foreach file [list $slow_file $fast_file] text $texts {
      set pins [model_pins $text $pattern]
      if {[llength $pins] == 0} {
        fault "[file tail $file]: no pin $pattern"
        continue
      }
      set missing 0
      foreach pin $pins {
        foreach {type timing} $arcs {
          if {[llength [arc_groups $text $pin $type $timing]] == 0} {
            fault "[file tail $file]: no $timing $type arc on $pin"
            incr missing
          }
        }
      }
      set names [lmap {type timing} $arcs {expr {$timing eq "early" ? "$type (early)" : $type}}]
      puts [format "  %-9s %-34s %2d pins with %s  %s" $pattern [file tail $file] [llength $pins] \
        [join $names ", "] [expr {$missing ? "FAIL" : "pass"}]]
    }
  }

  # Compare the arcs of the two corners
  puts [format "  %-28s %10s %10s  %s" "arc (ns)" slow fast result]
  foreach {label pattern type tables pick rules} [dict get $mode_arcs $mode] {
    set slow_value [arc_value $slow $pattern $type $tables $pick]
    set fast_value [arc_value $fast $pattern $type $tables $pick]
    if {$slow_value eq "" || $fast_value eq ""} {
      fault "$label: no $type arc on $pattern in [expr {$slow_value eq "" ? $slow_file : $fast_file}]"
      continue
    }
    if {"data" in $rules} {
      set slow_insertion [arc_value $slow clk max_clock_tree_path {cell_rise cell_fall} max]
      set fast_insertion [arc_value $fast clk max_clock_tree_path {cell_rise cell_fall} max]
      if {$slow_insertion eq "" || $fast_insertion eq ""} {
        fault "$label: no late clock insertion delay in [expr {$slow_insertion eq "" ? $slow_file : $fast_file}]"
        continue
      }
      set slow_value [expr {$slow_value + $slow_insertion}]
      set fast_value [expr {$fast_value + $fast_insertion}]
    }
    set result pass
    if {"faster" in $rules && $fast_value >= $slow_value} {
      set result FAIL
      fault "$label: fast $fast_value ns is not below slow $slow_value ns"
    }
    if {"positive" in $rules && $fast_value <= 0} {
      set result FAIL
      fault "$label: fast $fast_value ns is not positive"
    }
    puts [format "  %-28s %10.3f %10.3f  %s" $label $slow_value $fast_value $result]
  }
}

if {$faults > 0} {
  puts "views_check: FAIL $faults faults"
  exit 1
}
puts "views_check: PASS"
