#!/usr/bin/env bash
# Full sign-off: a clean rebuild of every level to GDS, the sign-off command on
# the partition and then the top, and the project's own checks and
# simulations. The design is signed off only when both levels say SIGNOFF PASS
# and every own check passes.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff_logs
rm -rf "$BUILD"/lpc_part "$BUILD"/lpc_top "$BUILD"/signoff "$BUILD"/checks "$BUILD"/sim
mkdir -p "$LOGS"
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

for level in lpc_part lpc_top; do
    signoff run "signoff/$level.toml" > "$LOGS/$level.log" 2>&1
    verdict=$(tail -1 "$LOGS/$level.log")
    echo "$verdict"
    case "$verdict" in
        "SIGNOFF PASS"*) record PASS "$level" ;;
        *) record OPEN "$level: $verdict" ;;
    esac
done

for target in own-checks sim-fourstate sim-fourstate-netlist sim-scan-part sim-scan-top; do
    if make "$target" > "$LOGS/$target.log" 2>&1; then
        record PASS "$target"
    else
        record FAIL "$target"
        tail -10 "$LOGS/$target.log"
    fi
done

printf '%s\n' "${results[@]}"
[ "$status" -eq 0 ] && echo "signed off" || echo "not signed off"
exit "$status"
