#!/bin/bash
# Usage: scripts/handoff_faults.sh HANDOFF_DIR WORK_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: $0 HANDOFF_DIR WORK_DIR" >&2
  exit 2
fi
views=$(realpath -m "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work"

# SPOILED COPIES
# Each copy links every file of the hand-off and replaces one view with a spoiled one.
spoil() {
  local name=$1
  for level in snapbuf_part snapbuf; do
    mkdir -p "$work/$name/views/$level"
    for file in "$views/$level"/*; do
      ln -s "$file" "$work/$name/views/$level/$(basename "$file")"
    done
  done
}

# A pin left out of the partition's LEF
spoil abstract
rm "$work/abstract/views/snapbuf_part/snapbuf_part.lef"
awk '/^  PIN axi_rvalid$/ { skip = 1 } !skip { print } /^  END axi_rvalid$/ { skip = 0 }' \
  "$views/snapbuf_part/snapbuf_part.lef" > "$work/abstract/views/snapbuf_part/snapbuf_part.lef"

# A port renamed in the partition's slow view
spoil liberty
rm "$work/liberty/views/snapbuf_part/snapbuf_part_slow.lib"
sed 's/pin("dump_ready")/pin("dump_ready_renamed")/' "$views/snapbuf_part/snapbuf_part_slow.lib" \
  > "$work/liberty/views/snapbuf_part/snapbuf_part_slow.lib"

# The fast view given as the slow one, as a session with both corners loaded would write it
spoil timing
rm "$work/timing/views/snapbuf_part/snapbuf_part_slow.lib"
sed 's/^library (snapbuf_part_fast)/library (snapbuf_part_slow)/' "$views/snapbuf_part/snapbuf_part_fast.lib" \
  > "$work/timing/views/snapbuf_part/snapbuf_part_slow.lib"

# RUNS
# The copy with the fast view in the slow one's place also breaks the corner order of the tree arcs.
declare -A copy=([abstract]=abstract [liberty]=liberty [corners]=timing [timing]=timing)
declare -A only=([abstract]=abstract [liberty]=liberty [corners]=liberty [timing]=timing)
declare -A expected=(
  [abstract]="HANDOFF ABSTRACT snapbuf_part FAIL .*axi_rvalid"
  [liberty]="HANDOFF LIBERTY snapbuf_part slow FAIL .*dump_ready"
  [corners]="HANDOFF LIBERTY snapbuf_part corners FAIL"
  [timing]="HANDOFF TIMING FAIL [0-9]+ port groups differ"
)
for name in abstract liberty timing; do
  cmp -s "$views/snapbuf_part/snapbuf_part.lef" "$work/$name/views/snapbuf_part/snapbuf_part.lef" &&
    cmp -s "$views/snapbuf_part/snapbuf_part_slow.lib" "$work/$name/views/snapbuf_part/snapbuf_part_slow.lib" &&
    { echo "HANDOFF FAULTS FAIL the $name copy is not spoiled"; exit 1; }
done
failed=0
for name in abstract liberty corners timing; do
  HANDOFF_ONLY=${only[$name]} HANDOFF_TIMING_RUNS=SS:func bash "$root/scripts/handoff_check.sh" \
    "$work/${copy[$name]}/views" "$work/$name/check" > "$work/$name.log" 2>&1
  if grep -Eq "^${expected[$name]}" "$work/$name.log"; then
    echo "HANDOFF FAULTS $name: $(grep -E -m1 "^${expected[$name]}" "$work/$name.log" | cut -c1-240)"
  else
    echo "HANDOFF FAULTS $name: no '${expected[$name]}' on the spoiled copy, see $work/$name.log"
    failed=1
  fi
done
if [ $failed -eq 1 ]; then
  echo "HANDOFF FAULTS FAIL"
  exit 1
fi
echo "HANDOFF FAULTS PASS each check failed on its spoiled view"
