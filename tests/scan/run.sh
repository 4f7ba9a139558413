#!/bin/bash
# Usage: tests/scan/run.sh [PLACED_ODB]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/scan_test
source_db=${1:-$root/build/snapbuf_part/snapbuf_part.placed.odb}
failed=0
mkdir -p "$work"
cp "$source_db" "$work/placed.odb"

run_case() {
  CASE_LAST=${CASE_LAST:-} CASE_KIND=$1 CASE_DB=$2 CASE_OUT=$work PROJECT_ROOT=$root SCAN_CHAIN_FILE=$3 \
    openroad -exit -no_init -threads 1 "$root/tests/scan/stitch_case.tcl" > "$work/$1.log" 2>&1
}

expect() {
  if [ "$1" = "$2" ]; then
    echo "ok: $3"
  else
    echo "FAIL: $3"
    failed=1
  fi
}

# STITCHING
run_case good "$work/placed.odb" "$work/chains.txt"
expect "$?" 0 "stitching the placed partition"
grep FLW-095 "$work/good.log"

run_case restitch "$work/stitched.odb" "$work/restitch.txt"
expect "$?" 1 "a stitched database is refused"

last=$(awk '$1 == 0 {name = $4} END {print name}' "$work/chains.txt")
before_last=$(awk '$1 == 0 {previous = name; name = $4} END {print previous}' "$work/chains.txt")
CASE_LAST=$last run_case synchronizer_end "$work/placed.odb" "$work/synchronizer_end.txt"
case_end=$(awk '$1 == 0 {previous = name; name = $4} END {print previous " " name}' "$work/synchronizer_end.txt")
expect "$case_end" "u_case_sync.stage1\$_DFF_P_ $before_last" \
  "a chain does not end on a synchronizer's first stage"
endings=$(awk '!/^#/ {last[$1] = $4} END {for (k in last) print last[k]}' "$work/chains.txt" | grep -c 'stage1\$' || true)
expect "$endings" 0 "no chain of the partition ends on a first stage"

# SHIFT
run_case open_input "$work/stitched.odb" "$work/chains.txt"
expect "$?" 0 "netlist with one scan input open"
"$root/scripts/scan_shift_sim.sh" "$work/stitched.v" "$work/chains.txt" snapbuf_part "$work/good_sim" &
good=$!
"$root/scripts/scan_shift_sim.sh" "$work/open_input.v" "$work/chains.txt" snapbuf_part "$work/open_sim" > "$work/open_sim.log" 2>&1 &
open=$!
wait $good
expect "$?" 0 "shift through every chain"
wait $open
expect "$?" 1 "shift fails with one scan input open"
grep '^chain 3\|^SCAN' "$work/open_sim.log"

exit $failed
