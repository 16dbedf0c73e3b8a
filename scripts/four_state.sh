#!/usr/bin/env bash
# ============================================================================
# four_state.sh    Four-state reset run of the top RTL in Icarus
# ============================================================================
# Usage: scripts/four_state.sh [RTL_DIR]
# RTL_DIR replaces rtl/ (a patched copy, for instance). The design's files
# come from design.json, the macros' models from views/.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" && pwd) || { echo "four_state: no RTL folder ${1:-}"; exit 1; }
work=${FOUR_STATE_WORK:-$root/build/checks/four_state}
bench=$root/tests/four_state/wge_four_state_tb.sv
mkdir -p "$work"

fail() {
  echo "FAIL  four_state           $1"
  echo "four_state: 0 passed, 1 failed"
  exit 1
}

# Sources
cd "$root" || exit 1
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
sources=()
for file in $files; do
  sources+=("${file/#rtl\//$rtl_dir/}")
done
models=(views/wge_sensor_pkg.sv views/fakeregfile_128x64.sv views/fakeregfile_64x64.sv views/wge_sensor.sv)

# Build and run
iverilog -g2012 -s wge_four_state_tb -o "$work/bench.vvp" "${models[@]}" "${sources[@]}" "$bench" \
  > "$work/compile.log" 2>&1 || fail "Icarus could not build the bench; see $work/compile.log"
timeout 600 vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || fail "the run stopped early; see $work/run.log"

# Assertion messages are expected while reset is still unknown in the
# synchronisers, and count as failures once rst_n has risen.
grep -q '^- rst_n rises' "$work/run.log" || fail "the run never released reset; see $work/run.log"
early=$(sed '/^- rst_n rises/q' "$work/run.log" | grep -c '^ERROR: ')
late=$(sed '1,/^- rst_n rises/d' "$work/run.log" | grep -c '^ERROR: ')
grep '^ERROR [a-z_]* unknown\|^- [a-z_]* known' "$work/run.log"
echo "NOTE  four_state           $early assertion messages before rst_n rose (unknown reset state)"
[ "$late" -eq 0 ] || fail "$late assertion messages after rst_n rose; see $work/run.log"
[ "$(grep -v '^\$finish\|finish called' "$work/run.log" | tail -1)" = "BENCH PASS" ] \
  || fail "a control output was unknown after reset; see $work/run.log"
echo "PASS  four_state           no control output unknown for $(grep -o 'WATCH_LENGTH *= *[0-9.]*' "$bench" | grep -o '[0-9.]*$') ns after a 40 ns reset"
echo "four_state: 1 passed, 0 failed"
