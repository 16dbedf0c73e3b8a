#!/usr/bin/env bash
# ============================================================================
# check_bumps.sh    Committed bump feed points against the floorplan
# ============================================================================
# Usage: scripts/check_bumps.sh FLOORPLAN_ODB COMMITTED_TOML WORK_DIR
# bumps.tcl writes the feed points afresh from the top's floorplan; the
# committed file, which the drop analysis reads, must equal them.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-}
committed=${2:-}
work=${3:-}

fail() {
  echo "FAIL  bumps                $1"
  echo "check_bumps: 0 passed, 1 failed"
  exit 1
}

[ -n "$work" ] || fail "usage: check_bumps.sh FLOORPLAN_ODB COMMITTED_TOML WORK_DIR"
[ -r "$odb" ] || fail "no database $odb"
[ -r "$committed" ] || fail "no file $committed"
mkdir -p "$work"
rm -f "$work/bumps.txt" "$work/bumps.toml"

# Fresh copy
WGE_BUMP_ODB=$odb WGE_BUMP_FILE=$work/bumps.txt \
  openroad -no_init -no_splash -threads 1 -exit "$root/flow/wge/bumps.tcl" > "$work/bumps.log" 2>&1 \
  || fail "bumps.tcl stopped; see $work/bumps.log"
[ -s "$work/bumps.toml" ] || fail "bumps.tcl wrote no $work/bumps.toml; see $work/bumps.log"
grep -o 'wge bumps: .*' "$work/bumps.log" | sed 's/^wge bumps: /NOTE  bumps                /'

# Comparison
if diff -q "$committed" "$work/bumps.toml" > /dev/null; then
  echo "PASS  bumps                $(basename "$committed") equals the copy written from $(basename "$odb")"
  echo "check_bumps: 1 passed, 0 failed"
  exit 0
fi
lines=$(diff "$committed" "$work/bumps.toml" | grep -c '^[<>]')
echo "FAIL  bumps                $committed differs from the copy written from $odb\
 ($lines lines differ; fresh copy $work/bumps.toml)"
echo "check_bumps: 0 passed, 1 failed"
exit 1
