#!/usr/bin/env bash
# Equivalence check of an ECO netlist against its start netlist
set -euo pipefail

# Take the work folder, the start netlist, the ECO netlist and the RTL files
# The RTL only gives the SRAMs' black boxes.
work=$1
start=$2
candidate=$3
shift 3

kit_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# eqcheck refuses paths through links and inputs beside its job file
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$kit_lib" "$work/in/cells.lib"
cp "$sram_lib" "$work/in/sram.lib"
cp "$start" "$work/in/start.v"
cp "$candidate" "$work/in/eco.v"

echo "eqcheck: writing the SRAMs' boxes"
gatesyn ref --top ascella_hmd --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
  -o "$work/in/ref.v" "$@"

# Write the job
# Both netlists hold the same copied clock gates and scan chains, so every
# port is compared, the scan outputs included. A round keeps every register
# by name, so registers are paired one to one. With free registers a changed
# gate was only a difference under a guessed pairing (exit 2), not a proof.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/start.v', 'in/ref.v.boxes']
  - ['in/eco.v', 'in/ref.v.boxes']
verilog_design1_top: ascella_hmd
verilog_design2_top: ascella_hmd
liberty_files: ['in/cells.lib', 'in/sram.lib']
registers: paired
coarse_cells: true
clock: [clk]
ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

echo "eqcheck: proving $candidate against $start"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# Report the verdict in the project's own words
# Exit 1 is a proven difference. Any other failure gives no answer, which a
# check that expects a difference must not take for one.
if [ "$status" -eq 1 ]; then
  echo "equivalence: FAIL, the netlists differ, see $work/eqcheck.log"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, no answer (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equivalence: PASS"
