#!/bin/sh
# Full-scale run of one partition: builds the bench, runs it, and runs it once
# more with one sample altered, which it must reject
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/part_fullscale}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -j 4 \
  --top-module part_fullscale_tb -Mdir "$build" \
  "$root/tests/part_fullscale/part_fullscale_tb.sv" "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log"; exit 1; }

cd "$root"
"$build/Vpart_fullscale_tb" | tee "$build/run.log" | grep -v '^- '
grep -q '^PART FULLSCALE PASS$' "$build/run.log"

"$build/Vpart_fullscale_tb" +corrupt > "$build/corrupt.log" 2>&1 || true
if grep -q '^PART FULLSCALE FAIL' "$build/corrupt.log"; then
  echo "altered sample rejected"
else
  echo "altered sample not rejected"
  exit 1
fi
