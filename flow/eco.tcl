# Timing repair on the routed layout

set stage_input 10_droute
set stage_output 11_eco
set clock_tree_built 1
source flow/load_stage.tcl
set block [ord::get_db_block]

# Extract the routed wires
# The extraction does not reach the timer, which would need write_spef and
# read_spef, so the repair below times the wires on the global routes'
# estimates. The database frozen for the 78 MHz revision was built so.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Describe a net by its pins, with each cell's master and place
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Record the routed nets and the placed cells
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_nets [$net getName] [net_state $net]
}
set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] [[$inst getMaster] getName]
}

# Repair limits, setup and hold on the extracted wires
# The repair aims at the setup margin at the slow corner and the hold margin
# at the fast one, and leaves every pin within its limits with the scan
# enable switching.
global_route -start_incremental
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize new and resized cells around the others
# Cells that kept their master are locked, so that only the changed ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_cells $name]
      && [dict get $placed_cells $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed_cells]}] cells added, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $flow_dir/${stage_output}_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt
global_connect

# Report the result on the global routes' estimates
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
