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
# The host is always ready, then ready at random, which must not change a
# beat, then stalled long enough to cut one walk and skip the next.
status=0
for run in ready100 ready60 stall; do
    case $run in
        ready100) expect="$work/stimulus" ; options="+ready_percent=100" ;;
        ready60)  expect="$work/stimulus" ; options="+ready_percent=60" ;;
        stall)    expect="$work/stimulus/stall" ; options="" ;;
    esac
    log="$work/sim_$run.log"
    "$work/obj/xcheck" +verilator+rand+reset+2 +verilator+seed+7 $options \
        +dir="$work/stimulus" +log="$log" $(cat "$expect/plusargs") > "$work/run_$run.log" 2>&1 \
        || { tail -20 "$work/run_$run.log"; status=1; continue; }
    echo "$run:"
    if [ "$run" = stall ]; then
        "$python" "$here/compare.py" "$expect" "$log" || status=1
    else
        "$python" "$here/compare.py" "$expect" "$log" "$@" || status=1
    fi
done
exit $status
