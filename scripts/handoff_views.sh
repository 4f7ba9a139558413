#!/bin/bash
# Usage: scripts/handoff_views.sh HANDOFF_DIR DESTINATION PART_COMMIT TOP_COMMIT PART_SIGNOFF TOP_SIGNOFF
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 6 ]; then
  echo "usage: $0 HANDOFF_DIR DESTINATION PART_COMMIT TOP_COMMIT PART_SIGNOFF TOP_SIGNOFF" >&2
  exit 2
fi
views=$(realpath -m "$1")
destination=$(realpath -m "$2")
declare -A commit=([snapbuf_part]=$3 [snapbuf]=$4)
declare -A signoff=([snapbuf_part]=$(realpath -m "$5") [snapbuf]=$(realpath -m "$6"))

fail() {
  echo "HANDOFF VIEWS FAIL $1"
  exit 1
}

# LAYOUTS
# Each level names the commit its layout was built from. Its signoff report must judge the same GDS
# as the one handed off, and the repository's folder takes only levels that signed off.
declare -A verdict gds_hash
for level in snapbuf_part snapbuf; do
  [ -n "${commit[$level]}" ] || fail "give PART_COMMIT and TOP_COMMIT, the commits that the layouts were built from"
  commit[$level]=$(git -C "$root" rev-parse --verify -q "${commit[$level]}^{commit}") ||
    fail "${commit[$level]} is no commit of this repository"
  [ -r "$views/$level/$level.gds" ] || fail "no $views/$level/$level.gds, run make handoff first"
  gds_hash[$level]=$(sha256sum "$views/$level/$level.gds" | cut -c1-64)
  verdict[$level]=$(python3 - "${signoff[$level]}/report.json" $level "${gds_hash[$level]}" <<'EOF'
import json, re, sys
path, level, gds = sys.argv[1:]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    print(f"unread report {path}: {error}")
    sys.exit(0)
judged = [value for key, value in report.get("inputs", {}).items() if re.search(rf"(^|/){level}\.final\.gds$", key)]
if report.get("name") != level:
    print(f"the report is of {report.get('name')}")
elif judged != [gds]:
    print("judged another GDS")
else:
    print(report.get("verdict"))
EOF
)
  echo "HANDOFF VIEWS $level: layout of ${commit[$level]:0:12}, signoff ${verdict[$level]}"
done
if [ "$destination" = "$root/handoff" ]; then
  for level in snapbuf_part snapbuf; do
    [ "${verdict[$level]}" = PASS ] || fail "$level is not signed off on this GDS (${verdict[$level]}), so its views stay out of handoff/"
  done
fi

# VIEWS
declare -A files=(
  [snapbuf_part]="snapbuf_part.lef snapbuf_part_slow.lib snapbuf_part_typical.lib snapbuf_part_fast.lib snapbuf_part_func.sdc snapbuf_part_shift.sdc rule_report.txt"
  [snapbuf]="snapbuf.lef snapbuf_slow.lib snapbuf_typical.lib snapbuf_fast.lib snapbuf_func.sdc snapbuf_shift.sdc rule_report.txt"
)
declare -A generators=(
  [snapbuf_part.lef]="make part-abstract, flow/snapbuf_part/abstract.tcl"
  [snapbuf_part.lib]="make part-abstract, flow/snapbuf_part/abstract.tcl and scripts/handoff_model.tcl, one corner a session"
  [snapbuf.lef]="make handoff, scripts/top_views.tcl"
  [snapbuf.lib]="make handoff, scripts/top_views.tcl and scripts/handoff_model.tcl, one corner a session"
  [snapbuf_part.sdc]="make handoff, scripts/handoff_sdc.tcl from constraints/snapbuf_part.sdc on the final database"
  [snapbuf.sdc]="make handoff, scripts/handoff_sdc.tcl from constraints/snapbuf.sdc on the final database"
  [rule_report.txt]="make handoff, scripts/rule_report.tcl on the final database"
)
for level in snapbuf_part snapbuf; do
  for name in ${files[$level]}; do
    [ -s "$views/$level/$name" ] || fail "no $views/$level/$name, run make handoff first"
  done
done
rm -rf "$destination/snapbuf_part" "$destination/snapbuf"
mkdir -p "$destination/snapbuf_part" "$destination/snapbuf"
copied=0
checkout=$(git -C "$root" rev-parse HEAD)
git -C "$root" diff --quiet HEAD -- || checkout="$checkout with uncommitted changes"
{
  echo "# Written by make handoff-views (scripts/handoff_views.sh) from $views."
  echo "# Checkout of the hand-off: $checkout"
  echo "#"
  echo "# level         layout commit                             GDS sha256                                                        signoff"
  for level in snapbuf_part snapbuf; do
    printf '%-15s %s  %s  %s\n' $level "${commit[$level]}" "${gds_hash[$level]}" "${verdict[$level]}"
  done
  echo "#"
  echo "# file                                 sha256                                                            generator"
  for level in snapbuf_part snapbuf; do
    for name in ${files[$level]}; do
      cp "$views/$level/$name" "$destination/$level/$name"
      copied=$((copied + 1))
      key=$(echo "$name" | sed -E 's/_(slow|typical|fast)\.lib$/.lib/; s/_(func|shift)\.sdc$/.sdc/')
      printf '%-38s %s  %s\n' "$level/$name" "$(sha256sum "$destination/$level/$name" | cut -c1-64)" "${generators[$key]}"
    done
  done
} > "$destination/views.txt"
echo "HANDOFF VIEWS PASS $copied files and their list views.txt in $destination"
