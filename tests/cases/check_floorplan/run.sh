#!/bin/bash
# The floorplan check must fail on the globally placed partition with a turned macro and a misplaced
# pin (turned_macro.tcl), with a macro moved onto rows (moved_macro.tcl), and when cells that global
# placement left in the halos are judged as if legalized.
set -u
cd "$(dirname "$0")/../../.."
work=build/snapbuf_part
good=$work/snapbuf_part.gplace.odb

if [ ! -f "$good" ]; then
  echo "FAIL: $good is missing, run make part-gplace first"
  exit 1
fi

# $1 case name, $2 script that writes the bad database or "none", $3 stage, then the expected failures
expect_failure() {
  local name=$1 script=$2 stage=$3
  shift 3
  local design=$PWD/$good
  local log=$work/check_floorplan_$name.log
  if [ "$script" != none ]; then
    design=$PWD/$work/check_floorplan_$name.odb
    GOOD_DESIGN=$good BAD_DESIGN=$design openroad -exit -no_init tests/cases/check_floorplan/$script > /dev/null || exit 1
  fi
  if make -s -f flow/flow.mk part-check-floorplan CHECK_DESIGN=$design CHECK_STAGE=$stage \
    CHECK_LOG=check_floorplan_$name > $log 2>&1; then
    echo "FAIL: the floorplan check passed case $name"
    exit 1
  fi
  for expected in "$@"; do
    if ! grep -q "CHECK FAIL.*$expected" $log; then
      echo "FAIL: no '$expected' in $log"
      exit 1
    fi
  done
}

expect_failure turned turned_macro.tcl gplace "turns its pins west toward" "port dump_valid is on the east edge"
expect_failure moved moved_macro.tcl gplace "row .* inside the halo of"
expect_failure unlegalized none place "cell .* inside the halo of"
echo "PASS: the floorplan check rejects every bad partition"
