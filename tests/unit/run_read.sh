#!/bin/sh
# Builds and runs the read path smoke test with Verilator.
# OUTSTANDING=8 or 32 in the environment sets the parameter, BUILD_DIR the build folder.
set -e
cd "$(dirname "$0")/../.."
outstanding=${OUTSTANDING:-16}
out=${BUILD_DIR:-build/rtlr}/part_read_tb_$outstanding
mkdir -p "$out"
verilator --binary --timing --timescale 1ps/100fs -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module part_read_tb -GOUTSTANDING=$outstanding -Mdir "$out" \
  models/fakeram7_64x28.sv models/fakeregfile_128x64.sv \
  rtl/sync_bit.sv rtl/sram_64x28.sv rtl/regfile_128x128.sv \
  rtl/part_multiplier.sv rtl/part_window.sv rtl/part_arbiter.sv \
  rtl/part_read_engine.sv rtl/part_realigner.sv rtl/part_dump_output.sv \
  rtl/part_read_path.sv tests/unit/part_read_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Vpart_read_tb" "$@" | tee "$out/run.log"
# The simulator prints its own report after the bench's last line.
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
