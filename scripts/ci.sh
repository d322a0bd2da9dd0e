#!/usr/bin/env bash
# Landing checks: sign-off's function group of every level, the flow through
# global placement of the partition, equivalence, early sign-off of every level
# at both speed grades, the project's own tests.
# Prints one line per step and a closing count.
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

# Function group of every level in the background, each beside the others on
# its own bench build. The two speed grades share one RTL and bench, so it
# runs on the 115.2 MHz configurations only.
function_group() {
    local name=$1 config=$2 checks=${3:-lock,design,bench,mutants,coverage}
    passed=0 failed=0 failures=()
    step "signoff_${name}_function" signoff_partial "$BUILD/signoff/ci_$name" "signoff/$config.toml" --only "$checks"
    echo "$passed $failed ${failures[*]:-}" > "$LOGS/function_$name.count"
}
function_group top lpc_top &
function_top=$!
function_group part lpc_part &
function_part=$!
function_group r32 lpc_top_r32 &
function_r32=$!

# Cell list, model and unit tests
step cells make cells check-cells
step model_tests python3 -m pytest -q tests/model
step model_xcheck bash tests/model_xcheck/run.sh
step part_fullscale bash tests/part_fullscale/run.sh
step sim_fourstate make sim-fourstate sim-fourstate-r32
step gating make check-gating
step proofs make check-proofs
step fold make check-fold check-fold-case

# Partition flow through global placement, then its netlist against the RTL
step synth_part make synth-part
step place_part make ci-place-part
step equiv_place_part make equiv-place-part
step floorplan_part make check-floorplan-part check-floorplan-cases
step own_check_cases make check-own-cases check-handoff-cases check-handoff-sdc-cases check-antenna-strict-case \
	check-spares-cases check-eco-cases check-power-cases check-em-cases

# Early sign-off of both levels at both grades, on one placement and one netlist
PART_PLACED=$BUILD/lpc_part/flow/results/ihp-sg13g2/lpc_part/base/3_place.def
step synth_top make synth-top
step early_part signoff_partial $BUILD/signoff/ci_part_early signoff/lpc_part.toml --early $PART_PLACED
step early_part_g128 signoff_partial $BUILD/signoff/ci_part_g128_early signoff/lpc_part_g128.toml --early $PART_PLACED
step early_top signoff_partial $BUILD/signoff/ci_top_early signoff/lpc_top.toml \
    --early $BUILD/lpc_top/synth.v
step early_top_g128 signoff_partial $BUILD/signoff/ci_top_g128_early signoff/lpc_top_g128.toml \
    --early $BUILD/lpc_top/synth.v
step synth_r32 make synth-r32
step early_r32 signoff_partial $BUILD/signoff/ci_r32_early signoff/lpc_top_r32.toml \
    --early $BUILD/lpc_top_r32/synth.v
step early_r32_g128 signoff_partial $BUILD/signoff/ci_r32_g128_early signoff/lpc_top_r32_g128.toml \
    --early $BUILD/lpc_top_r32/synth.v

wait $function_top $function_part $function_r32
for group in function_top function_part function_r32; do
    f_names=""
    read -r f_passed f_failed f_names < "$LOGS/$group.count" || { f_passed=0; f_failed=1; f_names=$group; }
    passed=$((passed + f_passed))
    failed=$((failed + f_failed))
    [ -n "${f_names:-}" ] && failures+=($f_names)
done

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
