#!/bin/bash
# Usage: tests/cases/design_targets/run.sh TOP_ODB PART_FLOORPLAN_ODB
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/checks2/design_targets_test
failed=0
mkdir -p "$work"
cp "$1" "$work/top.odb"
cp "$2" "$work/part_floorplan.odb"

targets() {
  TARGET_LEVEL=$1 TARGET_STAGE=$2 TARGET_DESIGN=$3 \
    openroad -exit -no_init -threads 1 "$root/scripts/design_targets.tcl" > "$4" 2>&1
  echo $?
}

expect() {
  local status=$1 expected=$2 log=$3 what=$4
  if { [ "$expected" = pass ] && [ "$status" -eq 0 ]; } || { [ "$expected" = fail ] && [ "$status" -ne 0 ]; }; then
    echo "ok: $what: $(grep '^DESIGN TARGETS \(PASS\|FAIL\)' "$log")"
  else
    echo "FAIL: $what gave exit $status, expected $expected"
    tail -5 "$log"
    failed=1
  fi
}

# TOP AS PLACED
status=$(targets top final "$work/top.odb" "$work/top.log")
grep -E '^(SLVT|channels?):' "$work/top.log"
echo "top as placed: $(grep '^DESIGN TARGETS \(PASS\|FAIL\)' "$work/top.log")"

# WIDER CHANNEL
CASE_DB=$work/top.odb CASE_OUT=$work/wide.odb \
  openroad -exit -no_init -threads 1 "$here/widen_channel.tcl" > "$work/widen.log" 2>&1
grep '^moved' "$work/widen.log"
status=$(targets top final "$work/wide.odb" "$work/wide.log")
grep '^channel: u_part[67] to east' "$work/wide.log"
if [ "$status" -ne 0 ] && grep -q '^DESIGN TARGETS FAIL.*channel' "$work/wide.log"; then
  echo "ok: a channel 20 um wider: $(grep '^DESIGN TARGETS FAIL' "$work/wide.log")"
else
  echo "FAIL: a channel 20 um wider went unreported (exit $status)"
  failed=1
fi

# WRONG LEVEL
status=$(targets top final "$work/part_floorplan.odb" "$work/wrong_level.log")
expect "$status" fail "$work/wrong_level.log" "the partition judged as the top"

# PARTITION FLOORPLAN
status=$(targets part floorplan "$work/part_floorplan.odb" "$work/part_floorplan.log")
grep -E '^(SLVT|utilization):' "$work/part_floorplan.log"
echo "partition floorplan: $(grep '^DESIGN TARGETS \(PASS\|FAIL\)' "$work/part_floorplan.log")"
exit $failed
