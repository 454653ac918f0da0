#!/usr/bin/env bash
# Unit testbenches of the decoder, the datapath, the configuration unit, the
# hit buffer and the top level, each run in the simulator
#
# Environment:
#   SIMULATE     the simulator command (from the make include in tools/)
#   UNITS_DIR    folder for the logs (default build/units)
#   UNITS_RTL    folder that holds the RTL (default rtl), so that a broken
#                copy can be run
#   UNITS_ONLY   run only the runs whose name matches this pattern
#
# A run passes when the simulator exits 0, the bench prints a PASS line and
# no line starts with FAIL or ERROR. Any other run fails the script, unless
# it is one of the listed misses below.
set -uo pipefail

out=${UNITS_DIR:-build/units}
rtl=${UNITS_RTL:-rtl}
only=${UNITS_ONLY:-.}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "unit_benches: FAIL $*"
  exit 1
}

if [ -z "${SIMULATE:-}" ]; then
  fail "SIMULATE names no simulator command"
fi
for file in design.json "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# The block's RTL in design.json's order, from the chosen folder
sources=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  sources+=("$rtl/${file#rtl/}")
done
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# The datapath bench puts a stand-in in the decoder's place
datapath_sources=()
for file in "${sources[@]}"; do
  [ "$(basename "$file")" = stream_decoder.sv ] || datapath_sources+=("$file")
done
datapath_sources+=(tb/units/stream_decoder_model.sv)

datapath_tests="basic workload fast heavy rate single backpressure latency capacity
  missing pause status disable passed reset tag ahead"

# Run name, bench, sources and plusargs, one run a line
runs=()
runs+=("stream_decoder|stream_decoder_tb|all|")
runs+=("config_unit|tb_config_unit|all|")
runs+=("hit_buffer|tb_hit_buffer|all|")
runs+=("top_smoke|tb_top_smoke|all|")
for test in $datapath_tests; do
  runs+=("datapath_$test|tb_datapath|datapath|+test=$test")
done

# Listed misses: a run, the failure line that the miss prints, and the key of
# its row in signoff/pending. A run whose every failure line matches counts as
# a listed miss while the row stands. A listed miss that passes fails the
# script, so that its row is taken out.
misses=()

listed_miss() {
  local run=$1 log=$2 entry miss_run pattern key lines
  for entry in "${misses[@]}"; do
    IFS='|' read -r miss_run pattern key <<<"$entry"
    [ "$miss_run" = "$run" ] || continue
    grep -q -E "^$key " signoff/pending || return 1
    lines=$(grep -E '^ *(FAIL|ERROR)' "$log" | sed 's/^ *//' | grep -v -E "^ERROR: .*bench failed$")
    [ -n "$lines" ] || return 1
    echo "$lines" | grep -q -v -E "^$pattern$" && return 1
    echo "$key"
    return 0
  done
  return 1
}

miss_key() {
  local run=$1 entry miss_run pattern key
  for entry in "${misses[@]}"; do
    IFS='|' read -r miss_run pattern key <<<"$entry"
    [ "$miss_run" = "$run" ] && echo "$key"
  done
}

passed=0
failed=0
listed=0
failures=()
for entry in "${runs[@]}"; do
  IFS='|' read -r name bench set plusargs <<<"$entry"
  [[ $name =~ $only ]] || continue
  if [ "$set" = datapath ]; then
    files=("${datapath_sources[@]}")
  else
    files=("${sources[@]}")
  fi
  log=$out/$name.log
  $SIMULATE --top "$bench" --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv "${files[@]}" "tb/units/$bench.sv" $plusargs \
    >"$log" 2>&1
  status=$?
  verdict=pass
  reason=""
  if [ $status -ne 0 ]; then
    verdict=fail
    reason="simulator exit $status"
  elif grep -q -E '^ *(FAIL|ERROR)' "$log"; then
    verdict=fail
    reason=$(grep -m 1 -E '^ *(FAIL|ERROR)' "$log" | sed 's/^ *//')
  elif ! grep -q -E '^PASS' "$log"; then
    verdict=fail
    reason="no PASS line"
  fi
  key=$(miss_key "$name")
  if [ $verdict = fail ] && key=$(listed_miss "$name" "$log"); then
    listed=$((listed + 1))
    echo "unit_benches: listed miss $name ($key in signoff/pending): $reason"
  elif [ $verdict = pass ] && [ -n "$key" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "unit_benches: fail $name: passes, but is listed as the miss $key; take its row out of signoff/pending"
  elif [ $verdict = pass ]; then
    passed=$((passed + 1))
    echo "unit_benches: pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "unit_benches: fail $name: $reason (log $log)"
  fi
done

total=$((passed + failed))
[ $((total + listed)) -gt 0 ] || fail "no run matches '$only'"
total=$((total + listed))
echo "unit_benches: $passed of $total runs passed, $listed listed as misses"
if [ $failed -gt 0 ]; then
  fail "${failures[*]}"
fi
echo "unit_benches: PASS"
