# Pin table of the integration guide

# Read the pin order table
lassign $argv csv_file doc_file
set rows [lrange [split [string trim [read [open $csv_file]]] \n] 1 end]
if {[llength $rows] == 0} {
  puts "views_pin_table: FAIL no pins in $csv_file"
  exit 1
}

# Join neighbouring bits of one bus into runs
# A run is a list of name, base name, first and last bit, edge, layers,
# first and last position along the edge, and the pin count.
set runs {}
foreach row $rows {
  lassign [split $row ,] name side layer x y
  set position [expr {$side eq "south" ? $x : $y}]
  set base $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set last [lindex $runs end]
  if {$bit ne "" && [llength $runs] > 0 && [lindex $last 1] eq $base && [lindex $last 4] eq $side &&
      [lindex $last 3] ne "" && $bit == [lindex $last 3] + 1} {
    set layers [lindex $last 5]
    if {$layer ni $layers} { lappend layers $layer }
    lset runs end [lreplace $last 3 8 $bit $side $layers [lindex $last 6] $position [expr {[lindex $last 8] + 1}]]
  } else {
    lappend runs [list $name $base $bit $bit $side [list $layer] $position $position 1]
  }
}

# Write the runs as a list table
set table [list ".. list-table::" "   :header-rows: 1" "" \
  "   * - Pins" "     - Edge" "     - Layer" "     - Count" "     - First (um)" "     - Last (um)"]
set total 0
foreach run $runs {
  lassign $run name base first last side layers start end count
  set pins "``$name``"
  if {$count > 1} {
    set pins "``$base\[$first\]`` to ``$base\[$last\]``"
  }
  lappend table "   * - $pins" "     - $side" "     - [join $layers {, }]" "     - $count" \
    [format "     - %.2f" $start] [expr {$count > 1 ? [format "     - %.2f" $end] : "     -"}]
  incr total $count
}

# Put the table between the guide's markers
set begin ".. Pin table, generated from pin_order.csv by scripts/views_pin_table.tcl"
set end ".. End of the pin table"
set text [read [open $doc_file]]
set from [string first $begin $text]
set to [string first $end $text]
if {$from < 0 || $to < $from} {
  puts "views_pin_table: FAIL $doc_file has no pair of pin table markers"
  exit 1
}
set text [string replace $text $from [expr {$to - 1}] "$begin\n\n[join $table \n]\n\n"]
set output [open $doc_file w]
puts -nonewline $output $text
close $output
puts "views_pin_table: $total pins in [llength $runs] rows of $doc_file"
