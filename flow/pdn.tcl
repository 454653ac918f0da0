# Power grid

source flow/settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/2_scan.odb

set block [ord::get_db_block]

# Join every supply pin, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, met4 straps over the logic and met5 straps across the core
# The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
lassign $logic_strap layer width pitch offset
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
lassign $core_strap layer width pitch offset
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' met4 rings to the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Stop on a supply pin that is not joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
    }
  }
}

# Stop on a supply net with an island
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/3_pdn.odb
