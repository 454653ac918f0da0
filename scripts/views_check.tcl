# Timing model arcs at two corners

# Read the slow and the fast model's file names
lassign $argv slow_file fast_file
set faults 0
proc fault {text} {
  puts "views_check: FAIL $text"
  incr ::faults
}

# Cut the group that opens at a position out of the text
proc group_at {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return [string range $text $open $index] }
      }
    }
  }
  error "views_check: unbalanced group at $start"
}

# List the timing groups of a pin
proc timing_groups {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return {} }
  set body [group_at $text $start]
  set groups {}
  set at 0
  while {[set at [string first "timing()" $body $at]] >= 0} {
    set group [group_at $body $at]
    lappend groups $group
    incr at [string length $group]
  }
  return $groups
}

# Take the first entry of each table of one arc type, at the smallest slews
# and load, and return the largest or smallest of them
# Groups with an sdf_cond hold the early times and are left out.
proc arc_value {text pin type tables pick} {
  set values {}
  foreach group [timing_groups $text $pin] {
    if {![regexp "timing_type : $type;" $group] || [regexp {sdf_cond} $group]} continue
    set pattern "(?:[join $tables |])"
    append pattern {\([^)]*\) *\{\s*values\(([^;]*)\);}
    foreach {match numbers} [regexp -all -inline $pattern $group] {
      lappend values [lindex [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers] 0]
    }
  }
  if {[llength $values] == 0} { return "" }
  return [tcl::mathfunc::$pick {*}$values]
}

# Arcs to compare
set arcs {
  "hit_ready setup"             hit_ready setup_rising        {rise_constraint fall_constraint} max
  "hit_valid clock to output"   hit_valid rising_edge         {cell_rise cell_fall}             max
  "clk insertion delay, late"   clk       max_clock_tree_path {cell_rise cell_fall}             max
  "clk insertion delay, early"  clk       min_clock_tree_path {cell_rise cell_fall}             min
  "minimum period"              clk       minimum_period      {rise_constraint fall_constraint} max
}

# Read both models
# The fast model must be faster on every arc.
set texts {}
foreach file [list $slow_file $fast_file] {
  if {![file exists $file]} {
    fault "no model $file"
    exit 1
  }
  lappend texts [read [open $file]]
}
lassign $texts slow fast

puts [format "%-28s %10s %10s  %s" "arc (ns)" slow fast result]
foreach {label pin type tables pick} $arcs {
  set slow_value [arc_value $slow $pin $type $tables $pick]
  set fast_value [arc_value $fast $pin $type $tables $pick]
  if {$slow_value eq "" || $fast_value eq ""} {
    fault "$label: no $type arc on $pin in [expr {$slow_value eq "" ? $slow_file : $fast_file}]"
    continue
  }
  set result pass
  if {$fast_value >= $slow_value} {
    set result FAIL
    fault "$label: fast $fast_value ns is not below slow $slow_value ns"
  }
  if {$type ne "setup_rising" && $fast_value <= 0} {
    set result FAIL
    fault "$label: fast $fast_value ns is not positive"
  }
  puts [format "%-28s %10.3f %10.3f  %s" $label $slow_value $fast_value $result]
}

if {$faults > 0} {
  puts "views_check: FAIL $faults faults"
  exit 1
}
puts "views_check: PASS"
