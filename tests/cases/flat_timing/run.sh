#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/checks2/flat_timing_test}
failed=0
rm -rf "$work"
mkdir -p "$work/empty/snapbuf" "$work/empty/snapbuf_part"
for level in snapbuf snapbuf_part; do
  mkdir -p "$work/no_spef/$level/layout"
  echo "module $level (); endmodule" > "$work/no_spef/$level/layout/final.v"
done

# MISSING NETLIST OR PARASITICS
# Each of the four sessions must stop before it reads anything.
for case in empty no_spef; do
  output=$(bash "$root/scripts/flat_timing.sh" "$work/$case/snapbuf" "$work/$case/snapbuf_part" "$work/$case/out")
  status=$?
  sessions=$(grep -c '^FLAT FAIL [a-z]* [A-Z]* cannot run: missing' <<< "$output")
  if [ $status -ne 0 ] && [ "$sessions" -eq 4 ] && [[ $(tail -1 <<< "$output") == "FLAT TIMING FAIL"* ]]; then
    echo "ok: $case: $(grep -m1 'cannot run' <<< "$output")"
  else
    echo "FAIL: $case gave exit $status with $sessions sessions stopped"
    failed=1
  fi
done

# REGISTER BEHIND A CLOCK GATE
# With scan_en held at the port the gated register has no clock. With the gate's SE pin left free
# it has one.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
GATED_LIBS="$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
  GATED_SCRIPTS="$root/scripts" sta -no_init -exit -threads 1 "$root/tests/cases/flat_timing/gated.tcl" > "$work/gated.log" 2>&1
if grep -q '^GATED PASS' "$work/gated.log"; then
  echo "ok: gated: $(grep '^GATED port held' "$work/gated.log")"
  echo "ok: gated: $(grep '^GATED gates free' "$work/gated.log")"
else
  echo "FAIL: gated, see $work/gated.log"
  grep '^GATED' "$work/gated.log"
  failed=1
fi
exit $failed
