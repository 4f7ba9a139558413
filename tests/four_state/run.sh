#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/four_state_test
failed=0
mkdir -p "$work"

# DESIGN AS IT STANDS
"$root/scripts/four_state_sim.sh" "$root/rtl" "$work/design"
design=$?
[ $design -eq 0 ] || failed=1

# ONE RESET REMOVED
# The dump merge's read pointer loses its reset, so dump_valid must be reported unknown.
rm -rf "$work/no_reset_rtl"
cp -r "$root/rtl" "$work/no_reset_rtl"
sed -i "/^      read_pointer  <= 1'b0;$/d" "$work/no_reset_rtl/top_dump_merge.sv"
if diff -q "$root/rtl/top_dump_merge.sv" "$work/no_reset_rtl/top_dump_merge.sv" > /dev/null; then
  echo "FAIL: the read pointer's reset was not found in top_dump_merge.sv"
  exit 1
fi
"$root/scripts/four_state_sim.sh" "$work/no_reset_rtl" "$work/no_reset" > "$work/no_reset.log"
no_reset=$?
if [ $no_reset -ne 0 ] && grep -q '^unknown: dump_valid ' "$work/no_reset.log"; then
  echo "ok: a removed reset is reported"
  grep '^unknown: dump_valid \|^FOUR STATE' "$work/no_reset.log"
else
  echo "FAIL: a removed reset went unreported"
  failed=1
fi

exit $failed
