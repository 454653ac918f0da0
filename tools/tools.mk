# Tool commands for the Makefile

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES...
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route sessions: one Tcl stage script, with the thread count pinned
PNR = laypnr -exit -no_splash -threads 8

# Equivalence check of the flow netlist against the RTL
EQUIV_CHECK = tools/eqcheck/run.sh

# Simulator
SIMULATE = poppy sim --threads 8

# Equivalence check of an ECO netlist against its start netlist
EQUIV_COMPARE = tools/eqcheck/compare.sh
