#!/bin/bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
failed=0

expect() {
  local verdict=$1 part=$2 top=$3
  local output
  output=$(python3 "$root/scripts/ir_split.py" "$here/$part" "$here/$top")
  local status=$?
  local line
  line=$(tail -1 <<< "$output")
  if { [ "$verdict" = pass ] && [ $status -eq 0 ] && [[ $line == "IR SPLIT PASS"* ]]; } ||
     { [ "$verdict" = fail ] && [ $status -ne 0 ] && [[ $line == "IR SPLIT FAIL"* ]]; }; then
    echo "ok: $part $top: $line"
  else
    echo "FAIL: $part $top gave exit $status, expected $verdict: $line"
    failed=1
  fi
}

expect pass part_good.json top_good.json
expect fail part_over.json top_good.json
expect fail part_good.json top_over.json
expect fail part_no_ir.json top_good.json
expect fail part_good.json top_no_figure.json
expect fail top_good.json part_good.json
exit $failed
