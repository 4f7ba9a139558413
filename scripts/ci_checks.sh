#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
# The top's mutant draw simulates all eight partitions in every run and took 28 of the 39 minutes
# of a CI run at four jobs, so it runs beside everything else with more. At eight jobs it still
# took 1,361 s of a 22.5-minute run, and the other steps ended before it, so it takes eleven of
# the machine's fifteen cores.
top_jobs=${SIGNOFF_TOP_JOBS:-11}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step's log is build/ci/NAME.log, and its result build/ci/NAME.result.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "fail $((SECONDS - start))" > "$logs/$name.result"
  fi
  echo "$name: $(cat "$logs/$name.result") s"
}

# FUNCTION, OWN TESTS
top_function_steps() {
  step top-function signoff run signoff/snapbuf.toml -j "$top_jobs" --out build/ci/top-function --only lock,design,bench,coverage,mutants
}

function_steps() {
  step lock signoff lock
  step part-function signoff run signoff/snapbuf_part.toml -j "$jobs" --out build/ci/part-function --only lock,design,bench,coverage,mutants
  step model-compare bash tests/model/run.sh
  step port-latency bash tests/latency/run.sh
  step four-state bash tests/four_state/run.sh
  step power-up-state bash tests/power_up/run.sh
  step top-smoke bash tests/unit/run_top.sh
}

# PARTITION THROUGH GLOBAL PLACEMENT, TOP NETLIST
layout_steps() {
  step part-gplace make part-gplace NUM_CORES=4
  step part-early signoff run signoff/snapbuf_part.toml -j "$jobs" --out build/ci/part-early --early build/snapbuf_part/snapbuf_part.gplace.odb
  # The floorplan check's bad inputs are made from the placed partition, so it follows the placement.
  step floorplan-check-fails bash tests/cases/check_floorplan/run.sh
  step top-synth make top-synth TOP_CORES=4
  step top-early signoff run signoff/snapbuf.toml -j "$jobs" --out build/ci/top-early --early build/snapbuf/1_synth.v
  # The multiplier proof takes one core for about a minute. It runs beside the function steps,
  # which end last because of the top's mutant draw.
  step multiplier-proof bash tests/multiplier/run.sh
}

top_function_steps > "$logs/top_function.out" 2>&1 &
top_function_pid=$!
function_steps > "$logs/function.out" 2>&1 &
function_pid=$!
layout_steps
wait $function_pid
wait $top_function_pid
cat "$logs/function.out" "$logs/top_function.out"

# SUMMARY
passed=0
failed=0
for result in "$logs"/*.result; do
  name=$(basename "$result" .result)
  if grep -q '^pass' "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name failed, last lines of build/ci/$name.log"
    tail -n 15 "$logs/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
