# Hand edit that resizes one buffer

# Take the first buffer by name that the repair may change
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2" && ![$inst isDoNotTouch]
      && [regexp {^[A-Za-z_]+[0-9]+$} [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers]} {
  puts "eco: FAIL no buffer to resize"
  exit 1
}
set buffer [lindex [lsort $buffers] 0]
replace_cell $buffer sky130_fd_sc_hd__buf_4
puts "eco: resized $buffer to sky130_fd_sc_hd__buf_4"
