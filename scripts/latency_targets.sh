#!/bin/bash
# Usage: scripts/latency_targets.sh LATENCY_LOG BENCH_LOG_DIR
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LATENCY_LOG BENCH_LOG_DIR" >&2
  exit 2
fi
latency_log=$1
bench_dir=$2
port_limit=9
bank_limit=683
failures=()

# PORT TO STAGING
# The latency bench prints one figure for the farthest partition's staging write.
if [ ! -s "$latency_log" ]; then
  echo "LATENCY TARGETS FAIL no latency bench log at $latency_log"
  exit 1
fi
port_lines=$(grep -c '^FIGURE port_to_staging_cycles' "$latency_log")
port_cycles=$(sed -nE 's/^FIGURE port_to_staging_cycles ([0-9]+)$/\1/p' "$latency_log")
if [ "$port_lines" -ne 1 ] || [ -z "$port_cycles" ]; then
  echo "LATENCY TARGETS FAIL $latency_log has no single readable port_to_staging_cycles line ($port_lines found)"
  exit 1
fi
echo "port to staging: $port_cycles core cycles (at most $port_limit)"
if [ "$port_cycles" -gt "$port_limit" ]; then
  failures+=("port to staging $port_cycles cycles")
fi

# FULL BANK TO MEMORY
# Every run of the top bench ends with a line that gives its worst bank. The workload and the
# deadline runs must be among them, since only they keep the input at its peak.
shopt -s nullglob
logs=("$bench_dir"/run.*.log)
if [ ${#logs[@]} -eq 0 ]; then
  echo "LATENCY TARGETS FAIL no bench run logs in $bench_dir"
  exit 1
fi
for needed in workload deadline; do
  if [ ! -s "$bench_dir/run.test=$needed.log" ]; then
    echo "LATENCY TARGETS FAIL the $needed run's log is missing from $bench_dir"
    exit 1
  fi
done
bank_worst=0
banks=0
for log in "${logs[@]}"; do
  summary=$(grep -E '^run \S+: .* banks measured, worst bank to memory' "$log" | tail -1)
  fields=$(sed -nE 's/^run (\S+): .* ([0-9]+) banks measured, worst bank to memory ([0-9]+)$/\1 \2 \3/p' <<< "$summary")
  if [ -z "$fields" ]; then
    echo "LATENCY TARGETS FAIL $(basename "$log") has no readable bank summary line"
    exit 1
  fi
  read -r run measured worst <<< "$fields"
  banks=$((banks + measured))
  if [ "$measured" -gt 0 ]; then
    echo "full bank to memory: $run $worst core cycles over $measured banks"
  fi
  if [ "$worst" -gt "$bank_worst" ]; then
    bank_worst=$worst
  fi
done
if [ "$banks" -eq 0 ]; then
  echo "LATENCY TARGETS FAIL no run measured a bank"
  exit 1
fi
echo "full bank to memory: worst $bank_worst core cycles over $banks banks (at most $bank_limit)"
if [ "$bank_worst" -gt "$bank_limit" ]; then
  failures+=("bank to memory $bank_worst cycles")
fi

# VERDICT
if [ ${#failures[@]} -gt 0 ]; then
  echo "LATENCY TARGETS FAIL $(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')"
  exit 1
fi
echo "LATENCY TARGETS PASS port to staging $port_cycles, bank to memory $bank_worst core cycles"
