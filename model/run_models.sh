#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build" || exit 1
command -v rumur >/dev/null || { echo "FAIL rumur not found"; exit 1; }

failures=0

# CHECK ONE CONFIGURATION
# Arguments are the model, a run name, the outcome the run must have, and
# constants to override. A run that must fail has one rule taken out.
check() {
  model=$1
  name=$2
  expect=$3
  shift 3
  source=$build/$name.m
  cp "$root/model/$model.m" "$source"
  while [ $# -gt 0 ]; do
    grep -q "^  $1 *:" "$source" || { echo "FAIL $name: no constant $1"; failures=$((failures + 1)); return; }
    sed -i "s/^\(  $1 *: *\)[0-9a-z]*;/\1$2;/" "$source"
    shift 2
  done

  if ! rumur --quiet --threads 1 --deadlock-detection off "$source" --output "$build/$name.c" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2>"$build/$name.cc.log"; then
    echo "FAIL $name: does not build"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 | cut -d' ' -f1)
  if [ $code -eq 124 ]; then
    outcome=timeout
  elif grep -q 'No error found' "$build/$name.log"; then
    outcome=pass
  elif grep -q 'error(s) found' "$build/$name.log"; then
    outcome=fail
  else
    outcome=crash
  fi
  finding=$(awk '/violated/ { print; exit } /error trace for/ { found = 1; next } found && NF { print; exit }' "$build/$name.log" | sed 's/^[[:space:]]*//')

  if [ "$outcome" = "$expect" ]; then
    verdict=ok
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-4s %-28s %-7s %9s states %4ss  %s\n' "$verdict" "$name" "$outcome" "${states:-?}" "$seconds" "$finding"
}

# MESSAGE MODEL
# All three kinds of disturbance together run past the time limit, so every
# pair of them is checked.
check ring_messages restart_and_memory_reset pass  CORE_RESETS 0
check ring_messages restart_and_core_reset   pass  MEM_RESETS 0
check ring_messages both_resets              pass  RESTARTS 0
check ring_messages two_restarts             pass  RESTARTS 2 MEM_RESETS 0 CORE_RESETS 0 TRIGGERS 1

check ring_messages read_before_response     fail  WAIT_FOR_RESPONSE false  MEM_RESETS 0 CORE_RESETS 0
check ring_messages no_check_after_read      fail  CHECK_AFTER_READ false   MEM_RESETS 0 CORE_RESETS 0
check ring_messages no_replaced_flags        fail  MEMORY_FLAGS_REPLACED false CORE_FLAGS_REPLACED false MEM_RESETS 0 CORE_RESETS 0
check ring_messages core_flags_alone         pass  MEMORY_FLAGS_REPLACED false MEM_RESETS 0 CORE_RESETS 0
check ring_messages memory_flags_alone       pass  CORE_FLAGS_REPLACED false MEM_RESETS 0 CORE_RESETS 0
check ring_messages replaced_crosses_late    fail  REPLACED_CROSSES_FIRST false CORE_FLAGS_REPLACED false MEM_RESETS 0 CORE_RESETS 0
check ring_messages no_restart_after_reset   fail  RESTART_AFTER_MEM false  RESTARTS 0
check ring_messages clear_keeps_progress     fail  CLEAR_PROGRESS false     RESTARTS 0

# Four ring starts without a bank bring a count of starts back to the value
# of a ring still in memory. One window chunk keeps the run short.
check ring_messages count_ring_starts        fail  COUNT_FIRST_BANKS false RESTARTS 4 MEM_RESETS 0 CORE_RESETS 0 TRIGGERS 1 WINDOW_MAX 1
check ring_messages one_bit_ring_count       fail  RING_COUNTS 2 RESTARTS 2 MEM_RESETS 0 CORE_RESETS 0 TRIGGERS 1

# RETURN BUFFER SLOTS
check return_slots  bursts_8_outstanding_2   pass
check return_slots  bursts_8_outstanding_4   pass  OUTSTANDING 4
check return_slots  bursts_8_outstanding_1   pass  OUTSTANDING 1
check return_slots  bursts_16_one_row        fail  SAMPLES 8 HALVES 1 ROWS_MAX 3

if [ $failures -ne 0 ]; then
  echo "MODELS FAIL ($failures)"
  exit 1
fi
echo "MODELS PASS"
