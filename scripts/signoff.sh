#!/usr/bin/env bash
# Clean rebuild of every level and release 3.2's metal-only change on both products' bases, signed off at 115.2 MHz and 128 MHz
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
ECO=${ECO:-clip_flag}
LOGS=$BUILD/signoff_logs
rm -rf "$BUILD"/lpc_part "$BUILD"/lpc_top "$BUILD"/lpc_top_r32 "$BUILD"/lpc_top_eco "$BUILD"/lpc_top_r32_eco "$BUILD"/eco \
    "$BUILD"/signoff "$BUILD"/checks "$BUILD"/sim "$BUILD"/sim_* "$BUILD"/proofs* "$BUILD"/handoff "$BUILD"/handoff_* \
    "$BUILD"/commit.txt "$BUILD"/run.txt
mkdir -p "$LOGS"

# Commit and run that the hand-off names
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD || commit="$commit with uncommitted changes"
echo "$commit" > "$BUILD/commit.txt"
echo "make signoff of $commit, started $(date -u +%Y-%m-%dT%H:%MZ)" > "$BUILD/run.txt"
results=()
status=0

record() {
    results+=("$1  $2")
    [ "$1" = PASS ] || status=1
}

# One make target into its own log: $1 log name, the rest make's arguments
step() {
    local name=$1
    shift
    if make "$@" > "$LOGS/$name.log" 2>&1; then
        record PASS "$name"
    else
        record FAIL "$name"
        tail -10 "$LOGS/$name.log"
    fi
}

step layout layout

# The 64-repeater block is release 2.1's: both routed DEFs byte for byte, and
# its top as the base of the metal-only change. The derivative's routed top
# is release 3.0's, DEF and GDS. The unchanged tops stand on run release-3.1
# and these digests, so they are not signed off again.
for target in check-base-defs eco-base eco-base-r32; do
    step "$target" "$target"
done

# The change on each product's base
products="lpc_top lpc_top_r32"
for product in $products; do
    step "eco_$product" eco ECO="$ECO" ECO_PRODUCT="$product"
done

# The strict antenna runs on the changed tops take 8 to 12 minutes each on
# one core, so they run beside the sign-off command
antenna=()
for product in $products; do
    make check-antenna-strict-changed TOP_BUILD="${product}_eco" ECO="$ECO" \
        > "$LOGS/check-antenna-strict_${product}_eco.log" 2>&1 &
    antenna+=("check-antenna-strict_${product}_eco $!")
done

# Each top takes its partition's power and levels result from the partition
# run of the same grade, so both partitions go first. SIGNOFF_FLAGS=--release
# applies the release bars.
for level in lpc_part lpc_part_g128 lpc_top_eco lpc_top_eco_g128 lpc_top_r32_eco lpc_top_r32_eco_g128; do
    signoff run "signoff/$level.toml" ${SIGNOFF_FLAGS:-} > "$LOGS/$level.log" 2>&1
    verdict=$(tail -1 "$LOGS/$level.log")
    echo "$level: $verdict"
    case "$verdict" in
        "SIGNOFF PASS"*) record PASS "$level" ;;
        *) record OPEN "$level: $verdict" ;;
    esac
done

# Own checks, simulations and hand-off of each changed top, with the
# partition beside it
for product in $products; do
    case $product in
        lpc_top) sims="sim-fourstate sim-fourstate-netlist sim-scan-part sim-scan-top" ;;
        *) sims="sim-fourstate-r32 sim-fourstate-netlist-r32 sim-scan-r32" ;;
    esac
    for target in own-checks check-handoff-sdc $sims eco-paths handoff; do
        step "${target}_${product}_eco" "$target" TOP_BUILD="${product}_eco" ECO="$ECO"
    done
done

for job in "${antenna[@]}"; do
    set -- $job
    if wait "$2"; then
        record PASS "$1"
    else
        record FAIL "$1"
        tail -10 "$LOGS/$1.log"
    fi
done

printf '%s\n' "${results[@]}"
[ "$status" -eq 0 ] && echo "signed off" || echo "not signed off"
exit "$status"
