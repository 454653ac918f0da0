# Floorplan

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design ascella_hmd

# Stop on a constraint that matches nothing
utl::teeStringBegin
read_sdc $func_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $sdc_messages]} {
  error "$func_sdc names objects that do not exist or does nothing"
}
source $rc_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop on an untimed port or endpoint
# check_setup writes nothing when every input, output and endpoint is timed.
check_setup -verbose > $flow_dir/1_check_setup.rpt
if {[file size $flow_dir/1_check_setup.rpt] > 0} {
  puts [read [open $flow_dir/1_check_setup.rpt]]
  error "constraints leave ports or endpoints untimed"
}

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected eight SRAMs, found [llength $macros]"
}

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]

# Place the frozen core inside the die margins
lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Order each column's macros by stream, then by name
set west {}
set east {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {![regexp {u_buffer(\d)} [$inst getName] -> stream]} {
    error "SRAM [$inst getName] belongs to no stream buffer"
  }
  if {$stream in $west_streams} {
    lappend west $inst
  } elseif {$stream in $east_streams} {
    lappend east $inst
  }
}

# Stack each column from the south
# The south strip takes what the four macros and their face strips leave.
# Each macro's top edge is put 0.8 um above a multiple of 6.9 um, a position
# at which the macro pins route on this kit.
set sram [[lindex $macros 0] getMaster]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set south_strip [expr {$core_height - 4 * $macro_height - 4 * $macro_face_strip}]
lassign $macro_top_grid grid_step grid_offset
set west_x [expr {$core_x0 + ceil($macro_edge_distance / $site_width) * $site_width}]
set east_x [expr {$core_x1 - ceil($macro_edge_distance / $site_width) * $site_width - $macro_width}]
foreach column {west east} x [list $west_x $east_x] {
  set orientations [set ${column}_orientations]
  foreach inst [set $column] orientation $orientations index {0 1 2 3} {
    set top [expr {$core_y0 + $south_strip + ($index + 1) * $macro_height + $index * $macro_face_strip}]
    set top [expr {floor(($top - $grid_offset) / $grid_step) * $grid_step + $grid_offset}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $macro_height}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# Check the macros against the core and each other
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}

# Keep rows clear of the macro halos, then place taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the edge channels for the routes to the macros' outer pins
# Only buffers of later repair may stand there.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set channel [list [$core xMin] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  } else {
    set channel [list [expr {[$box xMax] + $halo}] [$box yMin] [$core xMax] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}

# Place the hub's pins along the south edge in its order
set placed {}
set south_pins {}
foreach pattern $south_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $placed} {
      lappend group $name
      lappend placed $name
    }
  }
  lappend south_pins {*}[lsort -dictionary $group]
}
set count [llength $south_pins]
set pitch [expr {min($south_pitch, ($die_width - 2 * $core_x0) / ($count - 1))}]
set start [expr {($die_width - ($count - 1) * $pitch) / 2}]
set index 0
foreach name $south_pins {
  set layer [lindex $south_layers [expr {$index % [llength $south_layers]}]]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {$start + $index * $pitch}] 0]
  incr index
}

# Place clock, reset and test pins on the west edge, below the macro column
set west_pins {}
foreach pattern $west_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $placed} {
      lappend group $name
      lappend placed $name
    }
  }
  lappend west_pins {*}[lsort -dictionary $group]
}
set lowest [tcl::mathfunc::min {*}[lmap inst $west {[$inst getBBox] yMin}]]
set room [expr {$lowest / double($dbu) - $macro_halo - $core_y0}]
set count [llength $west_pins]
set pitch [expr {min($west_pitch, $room / $count)}]
set top [expr {$core_y0 + ($room + ($count - 1) * $pitch) / 2}]
set index 0
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_layer -force_to_die_boundary \
    -location [list 0 [expr {$top - $index * $pitch}]]
  incr index
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $placed]}] ports belong to no pin group"
}

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
