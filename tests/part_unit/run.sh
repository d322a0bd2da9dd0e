#!/bin/sh
# Build and run the partition's unit testbench in Verilator.
# "run.sh bad" runs it on a copy of the RTL with early_copy.diff applied,
# which copies the segment one cycle before the slot start, and passes only
# if the testbench reports the fault.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PART_UNIT_WORK:-$root/build/part_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
mode=${1:-good}

mkdir -p "$work"
rtl=$root/rtl
if [ "$mode" = bad ]; then
    work=$work/bad
    rm -rf "$work"
    mkdir -p "$work/src"
    cp -r "$root/rtl" "$work/src/"
    patch -s -p1 -d "$work/src" < "$root/tests/part_unit/early_copy.diff"
    rtl=$work/src/rtl
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module tb_part --Mdir "$work/obj" -o sim_part \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$rtl/lib/lpc_clk_gate.sv" "$rtl/lib/lpc_sram_smp.sv" "$rtl/lib/lpc_sram_lag.sv" \
    "$rtl"/part/*.sv "$root/tests/part_unit/tb_part.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/sim_part" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"

if [ "$mode" = bad ]; then
    if ! grep -q 'expected I' "$work/sim.log"; then
        echo "bad case was not detected"
        exit 1
    fi
    echo "bad case detected"
else
    grep -q '^PASS' "$work/sim.log"
fi
