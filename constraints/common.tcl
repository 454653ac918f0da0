# Shared electrical constraints

# Drive and load at every port, the clock included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Bound the slew of every net
# The SRAM view asks for 0.04 ns on its address and mask pins, which no cell
# of the library can drive. Those pins are held to this design-wide limit
# instead, the view's own default for its other inputs, and are listed with
# the sign-off exceptions.
set_max_transition 0.50 [current_design]
