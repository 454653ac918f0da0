# Scan flop swap

source flow/settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/1_floorplan.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin and join its scan enable
# The library's twins have two more pins, so each flop is made anew under its
# own name with its nets. The scan data pins stay open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
  if {![dict exists $scan_twins $kind]} continue
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$size]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_unscanned
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped"

# Stop on a flop without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *sdf* [$master getName]] &&
      ![string match *dlclkp* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

write_db $flow_dir/2_scan.odb
