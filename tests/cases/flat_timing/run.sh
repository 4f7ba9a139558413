#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/checks2/flat_timing_test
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
exit $failed
