#!/usr/bin/env bash
# Scan shift check
set -uo pipefail

netlist=${SCAN_NETLIST:-build/flow/5_stitch.v}
out=${SCAN_DIR:-build/checks/scan}
max_length=${SCAN_MAX_LENGTH:-4096}
check_bits=${SCAN_CHECK_BITS:-256}
chains=16
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

if [ -z "${SIMULATE:-}" ]; then
  fail "SIMULATE names no simulator command"
fi
if [ ! -f "$netlist" ]; then
  fail "no netlist at $netlist"
fi
mkdir -p "$out"
log=$out/scan_shift.log

# Count the scan flops that the chains must hold
flops=$(grep -c -E '^ *sky130_fd_sc_hd__sdf[a-z]+_[0-9]+ ' "$netlist")
echo "scan_shift: $netlist holds $flops scan flops"
if [ "$flops" -eq 0 ]; then
  fail "the netlist holds no scan flop"
fi

# Shift the patterns through every chain
# Flops get a unit clock-to-output delay, so that a flop behind a clock gate
# or a clock buffer never takes its neighbour's new value in the same edge.
echo "scan_shift: simulating, log in $log"
start=$(date +%s)
$SIMULATE --top scan_shift_tb --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$netlist" tb/scan_shift_tb.sv \
  "+max_length=$max_length" "+check_bits=$check_bits" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(scan_shift|chain|SCAN)' "$log"
echo "scan_shift: simulation took $seconds s and ended with status $status"

# Hold the measured lengths to the flop count
lines=$(grep -c -E '^chain +[0-9]+ length [0-9]+:' "$log")
total=$(awk '/^chain +[0-9]+ length [0-9]+:/ { sum += $4 } END { print sum + 0 }' "$log")
faults=0
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  echo "scan_shift: FAIL the shift simulation did not pass"
  faults=$((faults + 1))
fi
if [ "$lines" -ne "$chains" ]; then
  echo "scan_shift: FAIL $lines of $chains chains gave a length"
  faults=$((faults + 1))
fi
if [ "$total" -ne "$flops" ]; then
  echo "scan_shift: FAIL the chains hold $total flops, the netlist $flops"
  faults=$((faults + 1))
else
  echo "scan_shift: pass the chains hold all $total scan flops"
fi

if [ "$faults" -ne 0 ]; then
  echo "scan_shift: FAIL $faults faults"
  exit 1
fi
echo "scan_shift: PASS $chains chains of $netlist"
