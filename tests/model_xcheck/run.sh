#!/bin/sh
# RTL against the reference model on one scenario; any mismatch exits non-zero.
# Usage: tests/model_xcheck/run.sh [--expected BEATS_FILE]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${XCHECK_WORK:-$root/build/model_xcheck}
threads=${XCHECK_THREADS:-4}
rtl=${XCHECK_RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python=${PYTHON:-python3}

mkdir -p "$work"
"$python" "$root/model/lpc_model.py" stimulus "$here/scenario.json" "$work/stimulus"

# Only the four macros in use, and their behavioural cores
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/10ps -DFUNCTIONAL --x-assign unique --x-initial unique \
    --top-module xcheck_tb --Mdir "$work/obj" -o xcheck \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$rtl"/lib/*.sv "$rtl"/part/*.sv "$rtl"/top/*.sv \
    "$here/clock_gate_cell.sv" "$here/xcheck_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# Random start state for every register and SRAM word, with a fixed seed.
# The second run stalls the host at random, which must not change a beat.
status=0
for ready in 100 60; do
    log="$work/sim_ready$ready.log"
    "$work/obj/xcheck" +verilator+rand+reset+2 +verilator+seed+7 +ready_percent=$ready \
        +dir="$work/stimulus" +log="$log" $(cat "$work/stimulus/plusargs") > "$work/run_ready$ready.log" 2>&1 \
        || { tail -20 "$work/run_ready$ready.log"; status=1; continue; }
    echo "host ready $ready% of cycles:"
    "$python" "$here/compare.py" "$work/stimulus" "$log" "$@" || status=1
done
exit $status
