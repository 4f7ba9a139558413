#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/checks2/latency_targets_test
failed=0
rm -rf "$work"
mkdir -p "$work"

# CASES
# Lines in the form the latency bench and the top bench print them
workload='run workload: 60211 core cycles, 1 dumps forwarded, 32768 samples delivered, 0 flagged, 117 banks measured, worst bank to memory 558'
deadline='run deadline: 36916 core cycles, 1 dumps forwarded, 8192 samples delivered, 0 flagged, 57 banks measured, worst bank to memory 556'
basic='run basic: 50706 core cycles, 7 dumps forwarded, 11264 samples delivered, 0 flagged, 0 banks measured, worst bank to memory 0'
write_run() {
  mkdir -p "$work/$1"
  printf '%s\nBENCH PASS\n' "$3" > "$work/$1/run.test=$2.log"
}
printf 'FIGURE port_to_staging_cycles 8\nLATENCY PASS\n' > "$work/latency_good.log"
printf 'FIGURE port_to_staging_cycles 10\nLATENCY FAIL\n' > "$work/latency_late.log"
printf 'LATENCY PASS\n' > "$work/latency_no_figure.log"
write_run bench_good workload "$workload"
write_run bench_good deadline "$deadline"
write_run bench_good basic "$basic"
write_run bench_late workload "$workload"
write_run bench_late deadline "${deadline/memory 556/memory 702}"
write_run bench_no_deadline workload "$workload"
write_run bench_no_summary workload "$workload"
write_run bench_no_summary deadline 'deadline: worst bank to memory 556 core cycles over 57 banks'

expect() {
  local verdict=$1 latency=$2 bench=$3
  local output status line
  output=$(bash "$root/scripts/latency_targets.sh" "$work/$latency" "$work/$bench")
  status=$?
  line=$(tail -1 <<< "$output")
  if { [ "$verdict" = pass ] && [ $status -eq 0 ] && [[ $line == "LATENCY TARGETS PASS"* ]]; } ||
     { [ "$verdict" = fail ] && [ $status -ne 0 ] && [[ $line == "LATENCY TARGETS FAIL"* ]]; }; then
    echo "ok: $latency $bench: $line"
  else
    echo "FAIL: $latency $bench gave exit $status, expected $verdict: $line"
    failed=1
  fi
}

# VERDICTS
expect pass latency_good.log bench_good
expect fail latency_late.log bench_good
expect fail latency_no_figure.log bench_good
expect fail latency_good.log bench_late
expect fail latency_good.log bench_no_deadline
expect fail latency_good.log bench_no_summary
expect fail latency_good.log bench_missing
exit $failed
