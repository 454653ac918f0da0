# Layout views of one revision

# Copy the GDS and the netlist
# A copy keeps its source's time, which make would take for an old view.
file copy -force [step_option VIEWS_GDS] $view_dir/$top.gds
file copy -force [step_option VIEWS_NETLIST] $view_dir/$top.v
file mtime $view_dir/$top.gds [clock seconds]
file mtime $view_dir/$top.v [clock seconds]

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the side, layer and centre of every signal pin
set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "write_views: $name has more than one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $name south $layer $x $y]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list $name west $layer $x $y]
  } else {
    error "write_views: $name lies on neither the south nor the west edge"
  }
}

# Order the pins along the south edge from the west, then along the west
# edge from the north
set pins [concat [lsort -real -index 3 $south] [lsort -real -decreasing -index 4 $west]]

# Hold the placed order to the hub's groups
# Walking each edge in that order, every pin must fall in the same group as
# the pin before it or in a later one.
proc group_index {name patterns} {
  set index 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return $index }
    incr index
  }
  return -1
}
foreach {side patterns} [list south $south_groups west $west_groups] {
  set previous 0
  foreach pin $pins {
    lassign $pin name pin_side
    if {$pin_side ne $side} continue
    set index [group_index $name $patterns]
    if {$index < 0} {
      error "write_views: $name on the $side edge belongs to none of the groups $patterns"
    }
    if {$index < $previous} {
      error "write_views: $name breaks the hub's order on the $side edge, after a pin of group [lindex $patterns $previous]"
    }
    set previous $index
  }
}

# Write the pin order table
set table [open $view_dir/pin_order.csv w]
puts $table "name,side,layer,x_um,y_um"
foreach pin $pins {
  lassign $pin name side layer x y
  puts $table [format "%s,%s,%s,%.3f,%.3f" $name $side $layer $x $y]
}
close $table
puts "write_views: [llength $south] south and [llength $west] west pins in pin_order.csv"

# Leave met5 to the supply pins
# The abstract blocks every layer that holds a shape over the whole die. The
# straps are the block's supply pins, so their met5 wires and the vias up to
# them are taken out of the session's copy of the layout, which is never
# written back. Any other met5 shape stays and shows as a met5 obstruction,
# which the check of the abstract below rejects.
set strap_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        dict lappend strap_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set top_layer [[$via getTopLayer] getName]
      } else {
        set top_layer [[$box getTechLayer] getName]
      }
      if {$top_layer ne "met5"} continue
      if {![dict exists $strap_boxes [$net getName]]} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set covered 0
      foreach strap [dict get $strap_boxes [$net getName]] {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        if {$x0 >= $strap_x0 && $x1 <= $strap_x1 && $y0 >= $strap_y0 && $y1 <= $strap_y1} {
          set covered 1
          break
        }
      }
      if {!$covered} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "write_views: $removed met5 strap and via shapes left to the supply pins"

# Write the abstract
# It takes its name only once it has passed the checks below.
set lef_file $view_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file.new

# Check the abstract's pins and obstructions
set lef [read [open $lef_file.new]]
set pin_names [regexp -all -inline -line {^\s*PIN (\S+)$} $lef]
set pin_count [expr {[llength $pin_names] / 2}]
if {$pin_count != [llength [$block getBTerms]]} {
  error "write_views: the abstract has $pin_count pins, the layout [llength [$block getBTerms]]"
}
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n\\s*PIN $net\n(.*?)\n\\s*END $net\n" $lef -> body]} {
    error "write_views: the abstract has no pin $net"
  }
  if {![regexp "USE $use ;" $body] || [regexp -all {LAYER (\S+) ;} $body] != 1 || ![regexp {LAYER met5 ;} $body]} {
    error "write_views: pin $net of the abstract is not a $use pin on met5 alone"
  }
  set straps [regexp -all {RECT } $body]
  if {$straps != [llength [dict get $strap_boxes $net]]} {
    error "write_views: pin $net of the abstract has $straps met5 shapes, the layout [llength [dict get $strap_boxes $net]]"
  }
  puts "write_views: pin $net, USE $use, $straps straps on met5"
}
if {![regexp {\n\s*OBS\n(.*?)\n\s*END\n} $lef -> obstructions]} {
  error "write_views: the abstract has no obstructions"
}
set blocked [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {set layer}]
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $blocked} {
    error "write_views: the abstract leaves $layer open"
  }
}
if {"met5" in $blocked} {
  error "write_views: the abstract blocks met5 over the supply pins"
}
puts "write_views: $pin_count pins, obstructions on $blocked"
file rename -force $lef_file.new $lef_file
