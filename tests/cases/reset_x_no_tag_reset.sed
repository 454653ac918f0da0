# Netlist with one reset removed, for the reset check
# Hold the reset pin of bit 0 of the hit bus tag register inactive.
/\\u_builder\.u_output\.hit_tag\[0\]\$/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
