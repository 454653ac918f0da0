#!/usr/bin/env bash
# Equivalence check of a flow netlist against the RTL
set -euo pipefail

# Take the work folder, the netlist without scan outputs, the synthesis
# stages and the RTL files
work=$1
netlist=$2
stages=$3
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
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

echo "eqcheck: writing the RTL reference"
gatesyn ref --top ascella_hmd --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Let an x of the RTL, such as a read past an array's end, take any value
golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: the RTL holds x values (findings.txt), compared as don't care"
fi

# Write the job
# scan_en and test_mode are held at 0, as in the functional mode. With
# test_mode free, the reset mux of the netlist may pulse where the RTL's
# cannot, and the check refuses to answer.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: ascella_hmd
verilog_design2_top: ascella_hmd
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk]
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

echo "eqcheck: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "eqcheck: PASS"
