# Flow settings

# Views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set flow_dir build/flow
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $flow_dir/views/$sram_master.lef
set sram_lib $flow_dir/views/$sram_master.lib
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set rc_settings $platform_dir/setRC.tcl
set func_sdc constraints/func.sdc
set netlist build/synth/ascella_hmd.v

# Floorplan
# The core was frozen with the RTL. It is the 4:3 core that holds the
# synthesized cells and the eight SRAMs at 44% utilization, rounded to the
# site and row grid, so that no later synthesis can move the outline.
set utilization 0.44
set aspect_ratio [expr {3.0 / 4.0}]
set site unithd
set core_size {3357.08 2518.72}
set core_margin {10.12 10.88}
# Macros stand 40 um in from the core edge rather than flush with it. The
# row left between the edge and the 20 um halo is 20 um long, above the 14 um
# under which a row gets no tap, and the channel carries the routes to the
# pins that face the edge.
set macro_edge_distance 40.0
set macro_halo 20.0
set macro_face_strip 70.0
set macro_top_grid {6.9 0.8}
set west_orientations {MY R180 MY R180}
set east_orientations {R0 MX R0 MX}
set west_streams {0 1}
set east_streams {2 3}
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Pins
set south_groups {stream0_* stream1_* stream2_* stream3_* cfg_* hit_*}
set south_layers {met2 met4}
set south_pitch 5.06
set west_groups {clk rst_n scan_en test_mode scan_*}
set west_layer met3
set west_pitch 5.44

# Power grid
set rail_width 0.48
set logic_strap {met4 1.60 27.14 13.57}
set core_strap {met5 1.60 27.20 13.60}

# Scan
set scan_chains 16
set sync_first_stage {*u_reset.stage1*}
set scan_twins {dfrtp sdfrtp dfxtp sdfxtp dfstp sdfstp}
set scan_enable_buffer sky130_fd_sc_hd__buf_16
set test_controls {scan_en}

# Placement
# Repair keeps to the cells that synthesis was allowed, so that every flop
# keeps its scan twin and no and2_0 breaks the n-implant rule npc.2.
set place_density 0.60
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
  sky130_fd_sc_hd__dlclkp*}

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
