# Layout picture

# Take the DEF and the picture's path from the environment
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# Read the views and the layout
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $def_file

# Drop the supply wires, supply pins and rows from this session's copy, so that the cells
# show; nothing is written back
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach term [$block getBTerms] {
  if {[[$term getNet] isSpecial]} {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Draw about PICTURE_WIDTH pixels wide
set die [$block getDieArea]
set width_um [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron])}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -resolution [expr {$width_um / $pixels}] $png_file
puts "layout_picture: wrote $png_file"
