#!/bin/bash
# Usage: scripts/four_state_sim.sh [RTL_DIR] [WORK_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/checks/four_state}")
mkdir -p "$work"

# The package goes first, the rest of the RTL and the macro models in any order.
sources=("$rtl/snapbuf_pkg.sv")
for file in "$rtl"/*.sv "$root"/models/*.sv; do
  [ "$(basename "$file")" = snapbuf_pkg.sv ] || sources+=("$file")
done

# Icarus warns that an always_comb with a constant select is sensitive to the whole vector, which
# costs only time.
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "${sources[@]}" "$root/tests/four_state/four_state_tb.sv" 2> "$work/compile.log" || {
  grep -v 'sorry: constant selects' "$work/compile.log" | head -20
  echo "FOUR STATE FAIL the RTL did not compile"
  exit 1
}
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -q '^FOUR STATE PASS' "$work/four_state.log"
