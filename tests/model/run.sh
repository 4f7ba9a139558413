#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# BUILD THE TOP BENCH
build=build/model_compare
mkdir -p "$build"
part_rtl="$(ls rtl/sync_bit.sv rtl/reset_sync.sv rtl/sram_*.sv rtl/regfile_*.sv rtl/part_*.sv) rtl/snapbuf_part.sv"
top_rtl="rtl/snapbuf_pkg.sv $part_rtl $(ls rtl/top_*.sv) rtl/snapbuf.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module snapbuf_tb -Itb -Mdir "$build" $top_rtl models/*.sv \
  tb/snapbuf_tb_pkg.sv tb/axi_memory.sv tb/snapbuf_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "MODEL FAIL: the bench did not build"; exit 1; }

# BENCH AGAINST THE MODEL
python3 model/run_case.py tests/cases/basic.scn --bench "$build/Vsnapbuf_tb" | tail -3
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "MODEL FAIL: bench and model differ"; exit 1; }

# A WRONG SCENARIO MUST FAIL
python3 model/run_case.py tests/cases/basic.scn --model-scenario tests/cases/basic_wrong_window.scn \
  --bench "$build/Vsnapbuf_tb" > "$build/wrong.log"
if [ $? -eq 0 ]; then
  echo "MODEL FAIL: a wrong window went unnoticed"
  exit 1
fi
tail -1 "$build/wrong.log"
echo "MODEL PASS"
