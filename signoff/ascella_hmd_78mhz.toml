include = "signoff/ascella_hmd.limits.toml"
design = "design.json"

# About 160,000 cells after routing: every tool gets twice its time-out
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func_78mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The last ECO round's layout
# Synthesis is that of the frozen RTL, because the rounds only resize,
# buffer and move cells.
[files]
synth = "build/synth/ascella_hmd.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The run-time LEF adds an antenna gate area to every input pin, which the
# kit's view lacks; the layout is made with it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for a scan flop after the floorplan, and the 16 chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell of the library drives; the SDC's limit of 0.50 ns holds there"

# Scan chains in both modes, half the period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# Functional ports during scan shift keep their functional shares
[[timing.port]]
name = ["stream*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Functional clock of the faster revision, 78 MHz
[[goal]]
figure = "period_ns"
max = 12.821

# The 75 MHz layout froze its netlist, macros, pins and clock tree
# The registers keep their names and functions, the tree its cells, places
# and sinks, and the pins their shapes and order. Placement is not kept,
# because every round legalizes the cells that it resizes around the locked
# ones, so some of them move by a few microns. The round script holds the
# registers' and macros' cells and places to the start database instead, and
# lists the moved cells in placement_changes.txt of each round.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The workload runs the clock at this revision's period
[power]
workload = "test=workload +period_ns=12.821"
