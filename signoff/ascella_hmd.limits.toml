# Ascella-HMD limits, from the specification

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned size, which trial synthesis at the smallest
# slice corrected from about 38,000 to about 140,000 cells
cells = 280000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM is taken at 6 mW for the static drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# functional clock, 75 MHz; setup uncertainty 3% of the period
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

# scan shift, 25 MHz on the same root
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# stream interfaces: 40% of the period each way
[[timing.port]]
name = ["stream*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# configuration channel: 50% each way
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# hit bus: 45% each way
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# clock, reset and test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained workload: lowest stream's payload bits per cycle over the slice width
[[goal]]
figure = "bench_decode_rate_pct"
min = 97

# outline derived from the repaired RTL: die 3377.32 x 2540.48 um, a 4:3 core
# of 3357.08 x 2518.72 um at 44% starting utilization
[[goal]]
figure = "die_area_um2"
min = 8579000
max = 8581000
