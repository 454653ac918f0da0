# ECO round settings

# Functional constraints of the faster revision
set eco_func_sdc constraints/func_78mhz.sdc
set eco_period 12.821

# Repair margins
# The repair sees the resized cells' nets on estimated wires, which came out
# 0.06 to 0.12 ns more hopeful than the same paths once routed and
# extracted, and it stops short of its aim on the clock-gate enables. The
# setup margin is therefore well above the gap to the sign-off extraction.
set eco_setup_margin 0.50
set eco_hold_margin 0.05

# Hand edits, a script sourced after the repair and before legalization
set eco_edits eco/edits/slew_pins.tcl

# Share of the cells that one round may add, resize, move or remove
set eco_max_touched_pct 3.0

# Antenna repair and detailed routing, at most this many times
set eco_antenna_rounds 3
