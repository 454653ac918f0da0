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

# Limit margins, in percent
# The round reads the sign-off extraction, so the slew and load of every net
# that it leaves alone are the sign-off's own figures and need no margin. A
# margin also buffers nets that meet the limit: in the first version of the
# round (20%, the flow's margin on estimated wires) such buffers stood in a
# congested column, and their nets, routed again around it, ran up to six
# times the buffers' distance and broke the limit by up to 0.69 ns.
set eco_slew_margin 0
set eco_cap_margin 0

# Hand edits, a script sourced before the repairs, none by default
set eco_edits ""

# Extraction rules of the round's own parasitics, by corner
# The platform's rule set serves the slow corner. On the 75 MHz layout it gave
# 0.9% more total capacitance than the sign-off's slow-corner extraction,
# while the kit's largest-interconnect rules, read into the flow's database
# here, gave 6.7% more and put 23 endpoints at up to -0.073 ns that the
# sign-off extraction passes.
# The fast corner takes the kit's smallest-interconnect rules, as the
# sign-off's fast extraction does. On a rebuild of the 75 MHz layout (final
# DEF SHA-256 beginning d7d0ef4a) they gave 1,537 pF against the sign-off's
# 1,474 pF, and a worst hold slack at func_fast of +0.1464 ns against the
# sign-off's +0.1470 ns. The platform's rules gave 1,859 pF and +0.1547 ns,
# kinder than the sign-off by 7.7 ps.
set eco_rules_slow $platform_dir/rcx_patterns.rules
set eco_rules_fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Hold at the fast corner on the start database
# The round stops when its own fast extraction gives a worst hold slack
# higher than the start parasitics by more than this, in ns. On the R17
# layout the kit's smallest-interconnect rules read the start's worst hold
# 9.2 ps kinder than the sign-off's fast extraction, and the platform's rules
# 7.5 ps, so no rule set meets 2 ps there. The tolerance covers the 9.2 ps,
# and the round's hold margin of 50 ps stays well above it.
set eco_hold_tolerance 0.010

# Share of the cells that one round may add, resize, move or remove
set eco_max_touched_pct 3.0

# Antenna repair and detailed routing, at most this many times
set eco_antenna_rounds 3
