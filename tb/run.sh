#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"
jobs=${JOBS:-3}
period_ns=0.909
top_runs="workload basic overwrite extremes config_race restart core_reset mem_reset both_resets reset_sweep deadline"
part_runs="workload basic overwrite extremes config_race restart core_reset mem_reset both_resets reset_sweep deadline errors"

# BUILD
package_rtl="rtl/snapbuf_pkg.sv"
part_rtl="$(ls rtl/sync_bit.sv rtl/reset_sync.sv rtl/sram_*.sv rtl/regfile_*.sv rtl/part_*.sv) rtl/snapbuf_part.sv"
top_rtl="$part_rtl $(ls rtl/top_*.sv) rtl/snapbuf.sv"
bench_files="tb/snapbuf_tb_pkg.sv tb/axi_memory.sv"
verilate() {
  local top=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module "$top" -Itb -Mdir "$build/$top" "$@" > "$build/$top.log" 2>&1 \
    || { tail -20 "$build/$top.log"; echo "build of $top failed"; exit 1; }
}
verilate part_tb $package_rtl $part_rtl models/*.sv $bench_files tb/part_tb.sv
verilate snapbuf_tb $package_rtl $top_rtl models/*.sv $bench_files tb/snapbuf_tb.sv

# RUN
run_one() {
  local top=$1
  local test=$2
  local log="$build/logs/$top.$test.log"
  local start=$(date +%s.%N)
  "$build/$top/V$top" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  local end=$(date +%s.%N)
  printf "%-11s %-12s %6.2f s  %s\n" "$top" "$test" "$(echo "$end - $start" | bc)" "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
}
export -f run_one
export build period_ns
start=$(date +%s.%N)
{
  for test in $part_runs; do echo "part_tb $test"; done
  for test in $top_runs; do echo "snapbuf_tb $test"; done
} | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"' | tee "$build/summary.txt"
end=$(date +%s.%N)
echo "wall time $(echo "$end - $start" | bc) s on $jobs jobs"
grep "FIGURE" "$build/logs/snapbuf_tb.workload.log"
! grep -qv "BENCH PASS" "$build/summary.txt"
