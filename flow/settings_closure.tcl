# Flow settings after placement

# Corners and modes
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set shift_sdc constraints/shift.sdc

# Clock tree
# The skew bound keeps the registers behind the ports near the mean arrival,
# which the port budgets count from.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.25
# Each clock gate gets a copy for every group of 32 of its registers, about
# one leaf of the tree, placed at the group's centre. Its clock pin then
# sits near the leaves, like the registers that launch its enable.
set clock_gate_group_size 32

# Timing repair
# The slew and load margins cover the sign-off extraction's slow corner,
# which takes the maximum wire values, about 11% above nominal.
set slew_margin 20
set cap_margin 20

# The setup margin at the slow corner covers the 0.512 ns step from 75 MHz to
# 78 MHz, so that the faster revision needs no new registers.
set setup_margin 0.60
set hold_margin 0.10

# Routing
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Filler
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
