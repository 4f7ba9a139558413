#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Either folder can be pointed at another copy to see this check fail.
rtl=${RTL_DIR:-rtl}
bench=${BENCH_DIR:-tb}
work=${POWER_UP_BUILD:-build/checks/power_up}
jobs=${JOBS:-2}
period_ns=0.909

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
for file in "$rtl/snapbuf_part.sv" "$bench/part_tb.sv" "$bench/axi_memory.sv"; do
  [ -f "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/logs"

# BUILD
# With --x-initial unique every register without a reset, in the design and in
# the bench, takes the value that +verilator+rand+reset gives it.
part_rtl="$rtl/snapbuf_pkg.sv $(ls "$rtl"/sync_bit.sv "$rtl"/reset_sync.sv "$rtl"/sram_*.sv "$rtl"/regfile_*.sv "$rtl"/part_*.sv) $rtl/snapbuf_part.sv"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --x-initial unique --x-assign unique --top-module part_tb -I"$bench" -Mdir "$work/part_tb" \
    $part_rtl models/*.sv "$bench/snapbuf_tb_pkg.sv" "$bench/axi_memory.sv" "$bench/part_tb.sv" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL: build of part_tb"
  exit 1
fi

# RUN
# Every partition test from two random start states and from all ones.
tests=$(python3 -c '
import json
for plusargs in json.load(open("designs/snapbuf_part.json"))["bench"]["plusargs"]:
    print(plusargs)
')
[ -n "$tests" ] || { echo "FAIL: no partition tests found"; exit 1; }

# Each run is one line of start state, its plusargs and the test's plusargs.
run_one() {
  local state
  local state_args
  local test
  IFS='|' read -r state state_args test <<< "$1"
  local log
  log=$work/logs/$(echo "$state $test" | tr -d '+' | tr ' =' '._').log
  timeout 600 "$work/part_tb/Vpart_tb" $state_args $test "+period_ns=$period_ns" > "$log" 2>&1
  printf "%-9s %-31s %s %s\n" "$state" "$test" "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" "$(grep -m1 '^ERROR' "$log")"
}
export -f run_one
export work period_ns

while read -r test; do
  echo "random_1|+verilator+rand+reset+2 +verilator+seed+1|$test"
  echo "random_2|+verilator+rand+reset+2 +verilator+seed+2|$test"
  echo "ones|+verilator+rand+reset+1|$test"
done <<< "$tests" | xargs -P "$jobs" -d '\n' -n 1 bash -c 'run_one "$1"' _ | tee "$work/summary.txt"

# RESULT
runs=$((3 * $(wc -l <<< "$tests")))
passed=$(grep -c 'BENCH PASS' "$work/summary.txt")
echo "POWER UP $passed of $runs runs pass"
[ "$passed" -eq "$runs" ]
