#!/usr/bin/env bash
# Landing checks: sign-off's function group, the flow through global placement
# of the partition, equivalence, early sign-off of both levels, the project's
# own tests. Prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes when its verdict is PASS or PARTIAL (checks left out by --only)
signoff_partial() {
    local out=$1
    shift
    signoff run "$@" --out "$out" || return 1
    grep -q '"verdict": "\(PASS\|PARTIAL\)"' "$out/report.json"
}

# The changed RTL, bench and model of the metal-only change, patched into a copy
step eco_source make eco-source

# Function group of both levels, and of the changed top beside them, in the background
(
    passed=0 failed=0 failures=()
    step signoff_top_function signoff_partial $BUILD/signoff/ci_top signoff/lpc_top.toml \
        --only lock,design,bench,mutants,coverage
    step signoff_part_function signoff_partial $BUILD/signoff/ci_part signoff/lpc_part.toml \
        --only lock,design,bench,mutants,coverage
    echo "$passed $failed ${failures[*]:-}" > "$LOGS/function.count"
) &
function_group=$!
(
    passed=0 failed=0 failures=()
    step signoff_eco_function signoff_partial $BUILD/signoff/ci_top_eco signoff/lpc_top_eco.toml \
        --only lock,design,bench,mutants,coverage
    echo "$passed $failed ${failures[*]:-}" > "$LOGS/function_eco.count"
) &
function_eco=$!

# Cell list, model and unit tests
step cells make cells check-cells
step model_tests python3 -m pytest -q tests/model
step model_xcheck bash tests/model_xcheck/run.sh
step eco_model_tests python3 -m pytest -q $BUILD/eco/src/tests/model
step eco_model_xcheck env XCHECK_WORK=$PWD/$BUILD/eco/model_xcheck bash $BUILD/eco/src/tests/model_xcheck/run.sh
step part_fullscale bash tests/part_fullscale/run.sh
step sim_fourstate make sim-fourstate

# Partition flow through global placement, then its netlist against the RTL
step synth_part make synth-part
step place_part make ci-place-part
step equiv_place_part make equiv-place-part
step floorplan_part make check-floorplan-part check-floorplan-cases
step own_check_cases make check-own-cases check-handoff-cases check-handoff-sdc-cases check-antenna-strict-case \
	check-spares-cases check-eco-cases

# Early sign-off of both levels
step synth_top make synth-top
step early_part signoff_partial $BUILD/signoff/ci_part_early signoff/lpc_part.toml \
    --early $BUILD/lpc_part/flow/results/ihp-sg13g2/lpc_part/base/3_place.def
step early_top signoff_partial $BUILD/signoff/ci_top_early signoff/lpc_top.toml \
    --early $BUILD/lpc_top/synth.v
step synth_top_eco make $BUILD/lpc_top_eco/synth.v
step early_top_eco signoff_partial $BUILD/signoff/ci_top_eco_early signoff/lpc_top_eco.toml \
    --early $BUILD/lpc_top_eco/synth.v

wait $function_group $function_eco
for group in function function_eco; do
    f_names=""
    read -r f_passed f_failed f_names < "$LOGS/$group.count" || { f_passed=0; f_failed=1; f_names=$group; }
    passed=$((passed + f_passed))
    failed=$((failed + f_failed))
    [ -n "${f_names:-}" ] && failures+=($f_names)
done

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
