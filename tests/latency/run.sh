#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# BUILD
build=build/latency
mkdir -p "$build"
rtl="rtl/snapbuf_pkg.sv $(ls rtl/*.sv | grep -v snapbuf_pkg) models/*.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
  --top-module latency_tb -Mdir "$build" $rtl tests/latency/latency_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "LATENCY FAIL: build"; exit 1; }

# RUN
"$build/Vlatency_tb" "$@" | tee "$build/run.log"
grep -q "^LATENCY PASS$" "$build/run.log"
