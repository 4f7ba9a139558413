#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"
jobs=${JOBS:-3}
period_ns=0.909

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
# The runs are those of the sign-off benches, one line each: bench, then plusargs.
runs() {
  python3 -c '
import json, sys
for design, top in (("designs/snapbuf_part.json", "part_tb"), ("designs/snapbuf.json", "snapbuf_tb")):
    for plusargs in json.load(open(design))["bench"]["plusargs"]:
        print(top, plusargs)
'
}

run_one() {
  local top=$1
  shift
  local name
  name=$(echo "$*" | tr -d '+' | tr ' =' '._')
  local log="$build/logs/$top.$name.log"
  local start=$(date +%s.%N)
  "$build/$top/V$top" "$@" "+period_ns=$period_ns" > "$log" 2>&1
  local end=$(date +%s.%N)
  printf "%-11s %-32s %6.2f s  %s\n" "$top" "$*" "$(echo "$end - $start" | bc)" "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
}
export -f run_one
export build period_ns
start=$(date +%s.%N)
runs | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ | tee "$build/summary.txt"
end=$(date +%s.%N)
echo "wall time $(echo "$end - $start" | bc) s on $jobs jobs"
grep "FIGURE" "$build/logs/snapbuf_tb.test_workload.log"
[ "$(wc -l < "$build/summary.txt")" -gt 0 ] && ! grep -qv "BENCH PASS" "$build/summary.txt"
