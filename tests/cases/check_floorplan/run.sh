#!/bin/bash
# The floorplan check must fail on turned_macro.tcl, applied to the placed partition.
set -u
cd "$(dirname "$0")/../../.."
good=build/snapbuf_part/snapbuf_part.placed.odb
bad=build/snapbuf_part/check_floorplan_bad.odb
log=build/snapbuf_part/check_floorplan_bad.log

if [ ! -f "$good" ]; then
  echo "FAIL: $good is missing, run make part-place first"
  exit 1
fi
GOOD_DESIGN=$good BAD_DESIGN=$bad openroad -exit -no_init tests/cases/check_floorplan/turned_macro.tcl > /dev/null || exit 1

if make -s -f flow/flow.mk part-check-floorplan CHECK_DESIGN=$PWD/$bad > $log 2>&1; then
  echo "FAIL: the floorplan check passed a turned macro and a misplaced pin"
  exit 1
fi
for expected in "turns its pins west toward" "port dump_valid is on the east edge"; do
  if ! grep -q "CHECK FAIL.*$expected" $log; then
    echo "FAIL: no '$expected' in $log"
    exit 1
  fi
done
echo "PASS: the floorplan check rejects the bad partition"
