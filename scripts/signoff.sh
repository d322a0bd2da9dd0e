#!/usr/bin/env bash
# Clean rebuild of every level, each signed off at 115.2 MHz and 128 MHz on its one layout
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff_logs
rm -rf "$BUILD"/lpc_part "$BUILD"/lpc_top "$BUILD"/lpc_top_r32 "$BUILD"/lpc_top_eco "$BUILD"/signoff "$BUILD"/checks \
    "$BUILD"/sim "$BUILD"/sim_* "$BUILD"/handoff "$BUILD"/handoff_* "$BUILD"/commit.txt "$BUILD"/run.txt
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

if make layout > "$LOGS/layout.log" 2>&1; then
    record PASS layout
else
    record FAIL layout
    tail -20 "$LOGS/layout.log"
fi

# The 64-repeater block is release 2.1's: both routed DEFs byte for byte, and
# the top as the base of a metal-only change. The derivative's routed top is
# release 3.0's, DEF and GDS.
for target in check-base-defs eco-base eco-base-r32; do
    if make "$target" > "$LOGS/$target.log" 2>&1; then
        record PASS "$target"
    else
        record FAIL "$target"
        tail -10 "$LOGS/$target.log"
    fi
done

# The strict antenna runs on the routed tops take 8 to 12 minutes each on one
# core, so they run beside the sign-off command
make check-antenna-strict > "$LOGS/check-antenna-strict.log" 2>&1 &
antenna=$!
make check-antenna-strict-r32 > "$LOGS/check-antenna-strict-r32.log" 2>&1 &
antenna_r32=$!

# Each top takes its partition's power and levels result from the partition
# run of the same grade, so both partitions go first. SIGNOFF_FLAGS=--release
# applies the release bars.
for level in lpc_part lpc_part_g128 lpc_top lpc_top_g128 lpc_top_r32 lpc_top_r32_g128; do
    signoff run "signoff/$level.toml" ${SIGNOFF_FLAGS:-} > "$LOGS/$level.log" 2>&1
    verdict=$(tail -1 "$LOGS/$level.log")
    echo "$level: $verdict"
    case "$verdict" in
        "SIGNOFF PASS"*) record PASS "$level" ;;
        *) record OPEN "$level: $verdict" ;;
    esac
done

for target in own-checks check-handoff-sdc sim-fourstate sim-fourstate-netlist sim-scan-part sim-scan-top \
        sim-fourstate-r32 sim-fourstate-netlist-r32 sim-scan-r32; do
    if make "$target" > "$LOGS/$target.log" 2>&1; then
        record PASS "$target"
    else
        record FAIL "$target"
        tail -10 "$LOGS/$target.log"
    fi
done

for job in "check-antenna-strict $antenna" "check-antenna-strict-r32 $antenna_r32"; do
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
