# Liberty reading for the views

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
  error "unbalanced group at $start"
}

# Read the header of a library: its name, nominal conditions, default
# operating conditions and supply voltage
proc liberty_header {text} {
  set end [string first "cell (" $text]
  if {$end < 0} { set end [string length $text] }
  set header [string range $text 0 $end]
  set fields {}
  if {[regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $header -> name]} {
    dict set fields library $name
  }
  foreach name {nom_process nom_temperature nom_voltage} {
    if {[regexp "\\m$name\\s*:\\s*(\[^;\]+);" $header -> value]} {
      dict set fields $name [string trim $value]
    }
  }
  if {[regexp {\mdefault_operating_conditions\s*:\s*"?([^";]+)"?\s*;} $header -> name]} {
    dict set fields default $name
    set pattern {\moperating_conditions\s*\(\s*"?}
    append pattern $name {"?\s*\)\s*\{([^\}]*)\}}
    if {[regexp $pattern $header -> body]} {
      foreach name {process temperature voltage} {
        if {[regexp "\\m$name\\s*:\\s*(\[^;\]+);" $body -> value]} {
          dict set fields conditions_$name [string trim $value]
        }
      }
    }
  }
  if {[regexp {voltage_map\s*\(\s*"?VDD"?\s*,\s*([^)]+)\)} $header -> value]} {
    dict set fields supply [string trim $value]
  }
  return $fields
}

# List the pins of a model that match a pattern
proc model_pins {text pattern} {
  set pins {}
  foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
    if {[string match $pattern $name]} { lappend pins $name }
  }
  return $pins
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

# Take the groups of one arc type on a pin, the late ones or the early ones
# Groups with an sdf_cond hold the early times.
proc arc_groups {text pin type timing} {
  set groups {}
  foreach group [timing_groups $text $pin] {
    if {![regexp "timing_type : $type;" $group]} continue
    if {[regexp {sdf_cond} $group] != ($timing eq "early")} continue
    lappend groups $group
  }
  return $groups
}
