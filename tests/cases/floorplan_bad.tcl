# Broken floorplan for the floorplan check

read_db build/flow/5_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the southern west macro to R0, so that its port 0 pins face the edge
set lowest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_buffer0} [$inst getName]]} continue
  if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
set box [$lowest getBBox]
$lowest setPlacementStatus PLACED
place_macro -macro_name [$lowest getName] -orientation R0 -exact -allow_overlap \
  -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# Move a configuration pin to the west edge
place_pin -pin_name cfg_valid -layer met3 -location {0 1000} -force_to_die_boundary

write_db build/flow/tests/floorplan_bad.odb
