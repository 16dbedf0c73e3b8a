#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh    Scan shift simulation through every chain of a level
# ============================================================================
# Usage: scripts/scan_flush.sh LEVEL [NETLIST]
# LEVEL is wge_lane or wge. The netlist and the chain table are written from
# the level's placed database (SCAN_ODB overrides it); NETLIST, if given, is
# simulated instead, against the database's chains. The top needs the lane's
# run first, whose netlist and chain table it reuses.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
override=${2:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells_dir=$flow_home/platforms/asap7/verilog/stdcell
work_root=${SCAN_FLUSH_WORK:-$root/build/checks/scan_flush}
work=$work_root/$level

fail() {
  echo "FAIL  scan_flush           $level: $1"
  echo "scan_flush $level: 0 passed, 1 failed"
  exit 1
}

case $level in
  wge_lane) chains=4; top_level=0; odb=${SCAN_ODB:-$root/build/wge_lane/placed.odb} ;;
  wge)      chains=8; top_level=1; odb=${SCAN_ODB:-$root/build/wge/placed.odb} ;;
  *)        fail "unknown level '$level' (wge_lane or wge)" ;;
esac
[ -r "$odb" ] || fail "no database $odb"
[ -z "$override" ] || [ -r "$override" ] || fail "no netlist $override"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only; the LVT and SLVT cells have the same
# function, so each model is copied under their names.
cells=$work_root/asap7_cells.v
if [ ! -s "$cells" ]; then
  models=$(ls "$cells_dir"/asap7sc7p5t_*.v "$cells_dir"/empty.v 2>/dev/null) || fail "no cell models in $cells_dir"
  for vt in R L SL; do
    cat $models | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
  done > "$cells.tmp" && mv "$cells.tmp" "$cells"
fi

# ----------------------------------------------------------------------------
# Netlist and chains from the database
# ----------------------------------------------------------------------------
block_tables=""
extra_sources=()
if [ "$level" = wge ]; then
  lane_work=$work_root/wge_lane
  [ -r "$lane_work/chains.txt" ] && [ -r "$lane_work/netlist.v" ] \
    || fail "no lane netlist and chain table; run scripts/scan_flush.sh wge_lane first"
  block_tables="wge_lane=$lane_work/chains.txt"
  extra_sources=("$lane_work/netlist.v" "$root/views/wge_sensor_pkg.sv" "$root/views/wge_sensor.sv")
fi

SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v SCAN_TABLE=$work/chains.txt SCAN_CHAINS=$chains \
SCAN_BLOCK_TABLES=$block_tables \
  openroad -no_init -no_splash -exit "$root/scripts/scan_flush_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { grep '^FAIL' "$work/netlist.log"; fail "no netlist or chain table; see $work/netlist.log"; }

plusargs=()
while read -r word index registers inversions; do
  [ "$word" = chain ] || continue
  plusargs+=("+length$index=$registers" "+invert$index=$((inversions % 2))")
  echo "NOTE  scan_flush           $level chain $index: $registers registers, $inversions inversions"
done < "$work/chains.txt"
[ ${#plusargs[@]} -eq $((2 * chains)) ] || fail "chain table $work/chains.txt has not $chains chains"
loose=$(awk '$1 == "loose" { print $2 }' "$work/chains.txt")
[ -n "$loose" ] || fail "chain table $work/chains.txt has no loose count"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
netlist=${override:-$work/netlist.v}
iverilog -g2012 -s wge_scan_flush_tb -P wge_scan_flush_tb.TOP_LEVEL=$top_level -o "$work/bench.vvp" \
  "$cells" "$root/views/fakeregfile_128x64.sv" "$root/views/fakeregfile_64x64.sv" \
  "${extra_sources[@]}" "$netlist" "$root/tests/scan_flush/wge_scan_flush_tb.sv" \
  > "$work/compile.log" 2>&1 || fail "Icarus could not build the bench; see $work/compile.log"
timeout 3600 vvp -n "$work/bench.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 \
  || fail "the run stopped early; see $work/run.log"
grep '^ERROR\|^- chain' "$work/run.log"

passed=0
failed=0
if [ "$(grep -v 'finish called' "$work/run.log" | tail -1)" = "BENCH PASS" ]; then
  echo "PASS  scan_flush           $level: every chain shifts its pattern ($(basename "$netlist"))"
  passed=1
else
  echo "FAIL  scan_flush           $level: a chain does not shift its pattern ($(basename "$netlist")); see $work/run.log"
  failed=1
fi
if [ "$loose" -gt 0 ]; then
  echo "FAIL  scan_stitched        $level: not stitched: $loose scan registers of this level on no chain"
  failed=$((failed + 1))
fi
echo "scan_flush $level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
