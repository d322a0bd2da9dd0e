#!/usr/bin/env bash
# Clean rebuild of both levels, signed off at 115.2 MHz and 128 MHz on the one layout
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff_logs
rm -rf "$BUILD"/lpc_part "$BUILD"/lpc_top "$BUILD"/signoff "$BUILD"/checks \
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

# The strict antenna run on the routed top takes about 12 minutes on one core,
# so it runs beside the sign-off command
make check-antenna-strict > "$LOGS/check-antenna-strict.log" 2>&1 &
antenna=$!

# Each top takes its partition's power and levels result from the partition
# run of the same grade, so both partitions go first. SIGNOFF_FLAGS=--release
# applies the release bars.
for level in lpc_part lpc_part_g128 lpc_top lpc_top_g128; do
    signoff run "signoff/$level.toml" ${SIGNOFF_FLAGS:-} > "$LOGS/$level.log" 2>&1
    verdict=$(tail -1 "$LOGS/$level.log")
    echo "$level: $verdict"
    case "$verdict" in
        "SIGNOFF PASS"*) record PASS "$level" ;;
        *) record OPEN "$level: $verdict" ;;
    esac
done

for target in own-checks check-handoff-sdc sim-fourstate sim-fourstate-netlist sim-scan-part sim-scan-top; do
    if make "$target" > "$LOGS/$target.log" 2>&1; then
        record PASS "$target"
    else
        record FAIL "$target"
        tail -10 "$LOGS/$target.log"
    fi
done

if wait "$antenna"; then
    record PASS check-antenna-strict
else
    record FAIL check-antenna-strict
    tail -10 "$LOGS/check-antenna-strict.log"
fi

printf '%s\n' "${results[@]}"
[ "$status" -eq 0 ] && echo "signed off" || echo "not signed off"
exit "$status"
