# Synthesis of ascella_hmd

# Take the output folder, the constraints and the RTL files
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set views build/flow/views

set_thread_count 8

# Read the slow corner first, the SRAM view last
read_liberty $cell_lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Keep probe and low-power cells out
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Keep and2_0 out, whose n-implant breaks rule npc.2 beside some neighbours
set_dont_use {sky130_fd_sc_hd__and2_0}

# Allow only flops with a scan twin of the same pins, so that every flop
# can be swapped after the floorplan; latches come only from the clock gates.
set_dont_use {sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
              sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
              sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dlx*
              sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlclkp*}

# Keep every register as the RTL names it, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs rst_n
read_rtl -top ascella_hmd $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt

# Count logic cells with buffers and ties aside, and the standard-cell area
set logic_cells 0
set cell_area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_lib_cells -of_objects $cell]
  set name [get_name $master]
  if {[string match *sky130_sram* $name]} continue
  set cell_area [expr {$cell_area + [get_property $master area]}]
  if {![regexp {__(buf|clkbuf|conb)_} $name]} { incr logic_cells }
}
set summary [format "logic_cells %d\nstd_cell_area_um2 %.1f" $logic_cells $cell_area]
puts $summary
set out [open $out_dir/summary.txt w]
puts $out $summary
close $out
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/ascella_hmd.v
