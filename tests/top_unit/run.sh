#!/usr/bin/env bash
# Unit benches of the top's own units, in the simulator
#   run.sh short     the regular runs (default)
#   run.sh far       delays up to the specification's limit, over 1,100 blocks
#   run.sh mutants   each patch in cases/ must make its bench fail
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${TOP_UNIT_BUILD:-$repo/build/top_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}

# Sources of each bench, relative to an RTL tree
sources() {
    local rtl=$1
    local bench=$2
    echo "$rtl"/lib/*.sv
    echo "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    echo "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    echo "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    echo "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    echo "$repo"/tests/top_unit/slgcp_model.sv
    case $bench in
        seg_tb)
            echo "$rtl"/top/{rx_in,sequencer,probe_gen,probe_hist,probe_hist_r32,rep_table,seg_reader}.sv
            ;;
        apb_tb)
            echo "$rtl"/top/{rep_table,apb_regs,apb_bridge}.sv
            ;;
        top_smoke_tb|top_r32_smoke_tb)
            echo "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v
            echo "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
            echo "$rtl"/part/*.sv
            echo "$rtl"/top/*.sv
            ;;
    esac
    echo "$repo/tests/top_unit/$bench.sv"
}

# build RTL_TREE BENCH DIR [VERILATOR OPTIONS...]
build() {
    local rtl=$1
    local bench=$2
    local dir=$3
    shift 3
    rm -rf "$dir"
    mkdir -p "$dir"
    # Random initial values, so that every bench also starts from an unknown state
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --assert --x-initial unique --x-assign unique "$@" \
        --top-module "$bench" -Mdir "$dir" -o "$bench" \
        $(sources "$rtl" "$bench") > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        return 1
    fi
}

# run DIR BENCH SEED ARGS...: passes only on the bench's own PASS line
run() {
    local dir=$1
    local bench=$2
    local seed=$3
    shift 3
    local log="$dir/run_${seed}.log"
    timeout 600 "$dir/$bench" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1 || true
    grep -q "^PASS $bench" "$log"
}

report() {
    local what=$1
    local result=$2
    echo "$what: $result"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

passed=0
failed=0
mode=${1:-short}

case $mode in
    short)
        for bench in seg_tb apb_tb top_smoke_tb top_r32_smoke_tb; do
            build "$repo/rtl" "$bench" "$work/$bench"
        done
        build "$repo/rtl" seg_tb "$work/seg_tb_r32" -DLPC_R32
        for seed in 1 2 3; do
            run "$work/seg_tb" seg_tb "$seed" +blocks=110 +resets=1 && report "seg_tb seed $seed" pass || report "seg_tb seed $seed" fail
        done
        for seed in 1 2 3; do
            run "$work/seg_tb_r32" seg_tb "$seed" +blocks=110 +resets=1 && report "seg_tb (lpc_top_r32) seed $seed" pass \
                || report "seg_tb (lpc_top_r32) seed $seed" fail
        done
        for seed in 1 2 3 4 5 6; do
            run "$work/apb_tb" apb_tb "$seed" && report "apb_tb seed $seed" pass || report "apb_tb seed $seed" fail
        done
        run "$work/top_smoke_tb" top_smoke_tb 1 && report "top_smoke_tb" pass || report "top_smoke_tb" fail
        run "$work/top_r32_smoke_tb" top_r32_smoke_tb 1 && report "top_r32_smoke_tb" pass || report "top_r32_smoke_tb" fail
        ;;
    far)
        build "$repo/rtl" seg_tb "$work/seg_tb"
        build "$repo/rtl" seg_tb "$work/seg_tb_r32" -DLPC_R32
        run "$work/seg_tb" seg_tb 7 +blocks=1100 +far=1 +resets=0 && report "seg_tb far delays" pass || report "seg_tb far delays" fail
        run "$work/seg_tb_r32" seg_tb 7 +blocks=1100 +far=1 +resets=0 && report "seg_tb (lpc_top_r32) far delays" pass \
            || report "seg_tb (lpc_top_r32) far delays" fail
        ;;
    mutants)
        for patch in "$repo"/tests/top_unit/cases/*.patch; do
            name=$(basename "$patch" .patch)
            bench=${name##*.}
            options=()
            # A case for seg_tb_r32 runs seg_tb as built for lpc_top_r32
            if [ "$bench" = seg_tb_r32 ]; then
                bench=seg_tb
                options=(-DLPC_R32)
            fi
            tree="$work/mutant/$name"
            rm -rf "$tree"
            mkdir -p "$tree"
            cp -r "$repo/rtl" "$tree/rtl"
            # A patch that no longer applies is a failure, not a skip
            if ! (cd "$tree" && patch -p1 --quiet < "$patch"); then
                report "mutant $name" "fail (patch does not apply)"
                continue
            fi
            if ! build "$tree/rtl" "$bench" "$tree/obj" "${options[@]}"; then
                report "mutant $name" "fail (does not build)"
                continue
            fi
            caught=0
            for seed in 1 2 3; do
                if ! run "$tree/obj" "$bench" "$seed" +blocks=110 +resets=1; then
                    caught=1
                    break
                fi
            done
            if [ $caught = 1 ]; then
                report "mutant $name caught" pass
            else
                report "mutant $name caught" fail
            fi
        done
        ;;
    *)
        echo "usage: $0 [short|far|mutants]" >&2
        exit 2
        ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
