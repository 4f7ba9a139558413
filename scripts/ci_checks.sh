#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

verdict() {
  local report=$1
  python3 - "$report" <<'PY'
import json, sys
data = json.load(open(sys.argv[1]))
print("verdict:", data.get("verdict"))
sys.exit(0 if data.get("verdict") in ("PASS", "PARTIAL", "OPEN") else 1)
PY
}

# LOCKED LIMITS
step lock signoff lock

# FUNCTION
step part-function signoff run signoff/snapbuf_part.toml -j "$jobs" --out build/ci/part-function --only lock,design,bench,mutants
step top-function signoff run signoff/snapbuf.toml -j "$jobs" --out build/ci/top-function --only lock,design,bench,mutants

# OWN TESTS
step model-compare bash tests/model/run.sh
step port-latency bash tests/latency/run.sh

# PARTITION THROUGH GLOBAL PLACEMENT
step part-place make part-place
step part-floorplan-rules bash scripts/check_floorplan.sh build/snapbuf_part
step part-early signoff run signoff/snapbuf_part.toml -j "$jobs" --out build/ci/part-early --early build/snapbuf_part/3_3_place_gp.odb

# TOP NETLIST
step top-synth make top-synth
step top-early signoff run signoff/snapbuf.toml -j "$jobs" --out build/ci/top-early --early build/snapbuf/1_synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
