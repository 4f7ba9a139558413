#!/bin/bash
# Usage: tests/rule_report/run.sh [PLACED_ODB]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks2/rule_report_test
failed=0
mkdir -p "$work"
cp "${1:-$root/build/snapbuf_part/snapbuf_part.placed.odb}" "$work/placed.odb"

report() {
  RULE_DESIGN=$1 RULE_LEVEL=${3:-part} openroad -exit -no_init -threads 1 "$root/scripts/rule_report.tcl" > "$2" 2>&1
}

expect() {
  if [ "$1" = "$2" ]; then
    echo "ok: $3"
  else
    echo "FAIL: $3 ($1, expected $2)"
    failed=1
  fi
}

# PLACED PARTITION
# Padding is judged, and the routing rules must fail as not routed.
report "$work/placed.odb" "$work/placed.log"
expect "$?" 1 "placed partition fails while it is not routed"
grep '^RULE' "$work/placed.log"
placed_padding=$(sed -nE 's/^RULE padding: ([0-9]+) violations$/\1/p' "$work/placed.log")
expect "$(grep -c '^RULE reserved tracks: not routed\|^RULE clock trunks: not routed' "$work/placed.log")" 2 \
  "reserved tracks and clock trunks say not routed"

# WRONG LEVEL
# The partition's database judged as the top must not run.
report "$work/placed.odb" "$work/wrong_level.log" top
expect "$?" 1 "the partition judged as the top fails"
grep '^RULE FAIL' "$work/wrong_level.log"
expect "$(grep -c '^RULE FAIL cannot run' "$work/wrong_level.log")" 1 "the wrong level is named as the cause"

# CROWDED FLOP
CASE_DB=$work/placed.odb CASE_OUT=$work/crowded.odb \
  openroad -exit -no_init -threads 1 "$root/tests/rule_report/crowd_flop.tcl" > "$work/crowd.log" 2>&1
grep '^moved' "$work/crowd.log"
report "$work/crowded.odb" "$work/crowded.log"
crowded_padding=$(sed -nE 's/^RULE padding: ([0-9]+) violations$/\1/p' "$work/crowded.log")
if [ -n "$placed_padding" ] && [ -n "$crowded_padding" ] && [ "$crowded_padding" -gt "$placed_padding" ]; then
  echo "ok: a flop without a free site is reported ($placed_padding, then $crowded_padding violations)"
  grep -A2 '^RULE padding: [0-9]* violations' "$work/crowded.log"
else
  echo "FAIL: a flop without a free site went unreported"
  failed=1
fi

exit $failed
