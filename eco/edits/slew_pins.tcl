# Slew repair of the 75 MHz sign-off's pins

# Pins over the slew limit at ss_100C_1v60 in the 75 MHz sign-off (R08)
# Their net runs 1.2 mm from a buffer to two flops, so repair on estimated
# wires, which saw it within the limit, leaves it alone.
set slew_pins {
  {u_stream2.u_boundary.g_slot[0].kept_end[7]$_DFF_P_/D}
  {u_stream2.u_boundary.g_slot[1].kept_end[7]$_DFF_P_/D}
}

# Group the pins by net
set loads_by_net [dict create]
foreach pin_name $slew_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}

# Buffer each net's listed loads halfway from its driver
set count 0
dict for {net_name loads} $loads_by_net {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  set load_x 0
  set load_y 0
  foreach pin $loads {
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
    incr load_x $px
    incr load_y $py
  }
  set dbu [$block getDbUnitsPerMicron]
  set middle_x [expr {($x + $load_x / [llength $loads]) / 2.0 / $dbu}]
  set middle_y [expr {($y + $load_y / [llength $loads]) / 2.0 / $dbu}]
  # The round holds registers as dont_touch, which also bars their pins
  set cells [get_cells -of_objects $loads]
  unset_dont_touch $cells
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list $middle_x $middle_y] -buffer_name eco_slew -net_name eco_slew
  set_dont_touch $cells
  incr count
  puts "eco: buffered [llength $loads] loads of $net_name at ($middle_x, $middle_y) um"
}
