#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Synthesizes the partition with each accepted OUTSTANDING_READS and prints the cell counts.
for outstanding in ${VALUES:-8 16 32}; do
  work=$root/build/cells/outstanding_$outstanding
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -i "s/parameter int OUTSTANDING_READS = 16/parameter int OUTSTANDING_READS = $outstanding/" "$work/rtl/snapbuf_part.sv"
  grep -q "OUTSTANDING_READS = $outstanding" "$work/rtl/snapbuf_part.sv"
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/snapbuf_part/config.mk" \
    PROJECT_ROOT="$root" WORK_HOME="$work" NUM_CORES="${NUM_CORES:-2}" SKIP_REPORT_METRICS=1 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
    VERILOG_FILES="$work/rtl/snapbuf_pkg.sv $(ls "$work"/rtl/part_*.sv | tr '\n' ' ') $work/rtl/snapbuf_part.sv $work/rtl/sram_256x64.sv $work/rtl/sram_64x28.sv $work/rtl/regfile_64x128.sv $work/rtl/regfile_128x128.sv $work/rtl/reset_sync.sv $work/rtl/sync_bit.sv" \
    synth > "$work/synth.log" 2>&1
  report=$(ls "$work"/reports/asap7/snapbuf_part/base/synth_stat.txt)
  # The first summary line reads "<cells> <area> cells", area with the macros.
  summary=$(grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$report")
  echo "OUTSTANDING_READS $outstanding cells $(echo $summary | cut -d' ' -f1) area_um2 $(echo $summary | cut -d' ' -f2)"
done
