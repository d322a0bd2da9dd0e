#!/bin/sh
# Build and run the result path's unit testbenches in Verilator.
# Usage: run.sh [lint] [TEST...] | run.sh cases
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/result_unit
work=${RESULT_UNIT_WORK:-$root/build/result_unit}
seed=${SEED:-1}
units="peak_search cordic unwrap record_out"
tests="cordic peak_search unwrap record_out result_path"

mkdir -p "$work"

# Build one testbench against the RTL in $2 and run it; the last line of its log says PASS or FAIL
run_test() {
    name=$1
    rtl=$2
    out=$3
    mkdir -p "$out"
    sources=""
    for unit in $units; do
        sources="$sources $rtl/$unit.sv"
    done
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "tb_$name" --Mdir "$out/obj" -o "sim_$name" \
        "$root/rtl/lib/lpc_clk_gate.sv" "$root/tests/top_unit/slgcp_model.sv" \
        $sources "$here/result_reference.sv" "$here/table_model.sv" "$here/tb_$name.sv" \
        > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "FAIL $name: build"
        return 1
    fi
    if "$out/obj/sim_$name" +verilator+seed+"$seed" > "$out/sim.log" 2>&1 && grep -q "^PASS $name" "$out/sim.log"; then
        echo "PASS $name"
        return 0
    fi
    grep -E "ERROR|FAIL|Assertion" "$out/sim.log" | head -5
    echo "FAIL $name"
    return 1
}

lint() {
    gate=$root/rtl/lib/lpc_clk_gate.sv
    cell=$root/tests/top_unit/slgcp_model.sv
    for unit in $units; do
        verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$unit" -v "$gate" -v "$cell" "$root/rtl/top/$unit.sv" \
            > "$work/lint_$unit.log" 2>&1 || { cat "$work/lint_$unit.log"; echo "FAIL lint $unit"; return 1; }
        yosys -q -p "read_slang $gate $cell $root/rtl/top/$unit.sv; hierarchy -top $unit" > "$work/slang_$unit.log" 2>&1 \
            || { cat "$work/slang_$unit.log"; echo "FAIL read_slang $unit"; return 1; }
    done
    echo "PASS lint"
}

# Each case is a faulty copy of the RTL that the named testbench must reject
cases() {
    status=0
    for patch in "$here"/cases/*.patch; do
        case_name=$(basename "$patch" .patch)
        test_name=${case_name%%-*}
        copy=$work/cases/$case_name
        rm -rf "$copy"
        mkdir -p "$copy/rtl"
        cp "$root"/rtl/top/*.sv "$copy/rtl/"
        if ! patch -s -d "$copy/rtl" -p1 < "$patch"; then
            echo "FAIL case $case_name: patch does not apply"
            status=1
            continue
        fi
        if run_test "$test_name" "$copy/rtl" "$copy" > "$copy/result.log" 2>&1; then
            echo "FAIL case $case_name: tb_$test_name passed a faulty design"
            status=1
        elif grep -q "FAIL $test_name: build" "$copy/result.log"; then
            echo "FAIL case $case_name: did not build"
            status=1
        else
            echo "PASS case $case_name: tb_$test_name rejected it"
        fi
    done
    return $status
}

if [ "${1:-}" = cases ]; then
    cases
    exit $?
fi

if [ $# -gt 0 ] && [ "$1" = lint ]; then
    lint
    shift
    [ $# -eq 0 ] && exit 0
fi

status=0
for name in ${*:-$tests}; do
    run_test "$name" "$root/rtl/top" "$work/$name" || status=1
done
exit $status
