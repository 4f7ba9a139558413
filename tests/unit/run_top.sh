#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
standin=${STANDIN:-tests/unit/part_standin.sv}
work=${WORK_DIR:-build/top_unit/top_tb}

# STANDIN may name another behavioural stand-in for snapbuf_part.
if [ ! -f "$standin" ]; then
  echo "run_top: no stand-in partition at $standin"
  exit 1
fi
mkdir -p "$(dirname "$work")"

verilator --binary --timing -j 1 -Wno-fatal -Wno-PINMISSING -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module top_tb -Mdir "$work" \
  "$rtl_dir/snapbuf_pkg.sv" "$rtl_dir/reset_sync.sv" \
  "$rtl_dir/top_south_strip.sv" "$rtl_dir/top_lane_stage.sv" \
  "$rtl_dir/top_trigger_stage.sv" "$rtl_dir/top_trigger_intake.sv" \
  "$rtl_dir/top_dump_stage.sv" "$rtl_dir/top_dump_merge.sv" "$rtl_dir/snapbuf.sv" \
  "$standin" tests/unit/top_tb.sv > "$work.build.log" 2>&1 || {
  tail -30 "$work.build.log"
  echo "run_top: build failed"
  exit 1
}

status=0
for mode in +random +fullrate; do
  "$work/Vtop_tb" "$mode" +verilator+seed+${SEED:-1} > "$work$mode.log" 2>&1 || true
  grep -E "ERROR|FIGURE|checked|held" "$work$mode.log" || true
  if grep -q "TOP SMOKE PASS" "$work$mode.log"; then
    echo "run_top $mode: PASS"
  else
    echo "run_top $mode: FAIL"
    status=1
  fi
done
exit $status
