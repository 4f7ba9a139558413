#!/bin/bash
# Usage: scripts/flat_timing.sh TOP_SIGNOFF_DIR PART_SIGNOFF_DIR [WORK_DIR]
#        scripts/flat_timing.sh --dry-run TOP_NETLIST PART_NETLIST [WORK_DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

dry_run=0
if [ "${1:-}" = "--dry-run" ]; then
  dry_run=1
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--dry-run] TOP PART [WORK_DIR]" >&2
  exit 2
fi
work=$(realpath -m "${3:-$root/build/checks/flat_timing}")
mkdir -p "$work"

# INPUTS
# signoff keeps each level's layout netlist and its SPEF per corner (SS slow, FF fast).
if [ "$dry_run" -eq 1 ]; then
  top_netlist=$(realpath -m "$1")
  part_netlist=$(realpath -m "$2")
else
  top_netlist=$(realpath -m "$1/layout/final.v")
  part_netlist=$(realpath -m "$2/layout/final.v")
  top_parasitics=$(realpath -m "$1/parasitics")
  part_parasitics=$(realpath -m "$2/parasitics")
fi

# LIBERTY
# The partition's flow settings hold the kit's Liberty lists for every Vt and the macros' views.
libraries() {
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/snapbuf_part/config.mk" \
    PROJECT_ROOT="$root" WORK_HOME="$work/orfs" "print-$1" | sed -n "s/^$1: //p"
}
slow_libs=$(libraries SLOW_LIB_FILES)
fast_libs=$(libraries FAST_LIB_FILES)
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
  echo "FLAT TIMING FAIL the flow settings gave no Liberty list"
  exit 1
fi

# SESSIONS
# One corner and one mode a session, two at a time. The clock targets are measured in the
# functional session at the slow corner.
session() {
  local corner=$1 mode=$2 libs=$3
  rm -f "$work/$mode.$corner.status"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS="$libs" FLAT_DRY_RUN=$dry_run \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_PART_NETLIST="$part_netlist" \
    FLAT_TOP_SPEF="${top_parasitics:-}/$corner.spef" FLAT_PART_SPEF="${part_parasitics:-}/$corner.spef" \
    FLAT_SDC="$root/constraints/snapbuf.sdc" \
    FLAT_CLOCK_TARGETS=$([ "$corner $mode" = "SS func" ] && echo 1 || echo 0) \
    sta -no_init -exit -threads 1 "$root/scripts/flat_timing.tcl" > "$work/$mode.$corner.log" 2>&1
  echo $? > "$work/$mode.$corner.status"
}
for corner in SS FF; do
  libs=$slow_libs
  [ "$corner" = FF ] && libs=$fast_libs
  session "$corner" func "$libs" &
  session "$corner" shift "$libs" &
  wait
done

# VERDICT
failed=0
for corner in SS FF; do
  for mode in func shift; do
    log=$work/$mode.$corner.log
    status=$(cat "$work/$mode.$corner.status" 2>/dev/null || echo none)
    grep -E '^FLAT [a-z]+ [A-Z]+ (setup|hold|registers):|^FLAT (PASS|FAIL)' "$log"
    if ! grep -q "^FLAT PASS $mode $corner$" "$log" || [ "$status" != 0 ]; then
      failed=1
      grep -q "^FLAT FAIL" "$log" || { echo "FLAT FAIL $mode $corner ended with status $status"; tail -5 "$log"; }
    fi
  done
done
grep -E '^CLOCK' "$work/func.SS.log"
grep -q '^CLOCK TARGETS (PASS|FAIL)' -E "$work/func.SS.log" || { echo "CLOCK TARGETS FAIL not measured"; failed=1; }
grep -q '^CLOCK TARGETS FAIL' "$work/func.SS.log" && failed=1

kind="FLAT TIMING"
[ "$dry_run" -eq 1 ] && kind="FLAT TIMING DRY RUN"
if [ "$failed" -eq 1 ]; then
  echo "$kind FAIL, logs in $work"
  exit 1
fi
echo "$kind PASS setup and hold at SS and FF in func and shift, every register clocked"
