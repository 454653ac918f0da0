# ECO netlist with one gate changed for the equivalence comparison
# Turn the first two-input NAND into a NOR, which keeps its pins.
0,/sky130_fd_sc_hd__nand2_1 /s/sky130_fd_sc_hd__nand2_1 /sky130_fd_sc_hd__nor2_1 /
