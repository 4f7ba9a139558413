#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtlw/unit}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module part_write_tb --Mdir "$build" -o part_write_tb \
  "$root/rtl/snapbuf_pkg.sv" \
  "$root/rtl/sync_bit.sv" \
  "$root/rtl/sram_256x64.sv" \
  "$root/rtl/regfile_64x128.sv" \
  "$root/models/fakeram_256x64.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$root/rtl/part_clear_core.sv" \
  "$root/rtl/part_clear_memory.sv" \
  "$root/rtl/part_write_fifo.sv" \
  "$root/rtl/part_descriptor_fifo.sv" \
  "$root/rtl/part_ingest.sv" \
  "$root/rtl/part_drain.sv" \
  "$root/rtl/part_axi_write.sv" \
  "$root/rtl/part_write_path.sv" \
  "$root/tests/unit/part_write_tb.sv" > "$build/build.log"

"$build/part_write_tb" | tee "$build/run.log"
if ! grep -qx "BENCH PASS" "$build/run.log" || grep -q "BENCH FAIL" "$build/run.log"; then
  echo "smoke test failed"
  exit 1
fi

# One corrupted memory beat must make the run fail.
"$build/part_write_tb" +break > "$build/break.log" || true
if ! grep -q "BENCH FAIL" "$build/break.log"; then
  echo "corrupted run did not fail, so the data check is blind"
  exit 1
fi
echo "corrupted run failed as it must"
