#!/usr/bin/env bash
# Clean rebuild of every level of release 4.0, signed off at 115.2 MHz and 128 MHz
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff_logs
rm -rf "$BUILD"/lpc_part "$BUILD"/lpc_top "$BUILD"/lpc_top_r32 "$BUILD"/lpc_top_eco "$BUILD"/lpc_top_r32_eco "$BUILD"/eco \
    "$BUILD"/signoff "$BUILD"/checks "$BUILD"/sim "$BUILD"/sim_* "$BUILD"/proofs* "$BUILD"/fold "$BUILD"/handoff "$BUILD"/handoff_* \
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

# The partition is release 2.1's, byte for byte. Both tops are release 4.0's
# bases of later metal-only changes, so they must match the committed digests.
for target in check-base-defs eco-base eco-base-r32; do
    step "$target" "$target"
done

# The strict antenna runs on the tops take 8 to 12 minutes each on one core,
# and the fold proofs a few more, so they run beside the sign-off command
background=()
for target in check-antenna-strict check-antenna-strict-r32 check-fold; do
    make "$target" > "$LOGS/$target.log" 2>&1 &
    background+=("$target $!")
done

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
        sim-fourstate-r32 sim-fourstate-netlist-r32 sim-scan-r32 handoff; do
    step "$target" "$target"
done

for job in "${background[@]}"; do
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
