#!/bin/sh
# One bad case: its proof must end in exit 1 with a difference at the named pins

set -u
name=$1
pins=$2
shift 2
folder=$1

"$(dirname "$0")/prove.sh" "$@"
status=$?
[ -f "$folder/summary" ] && sed "s|^|  $name: |" "$folder/summary"
if [ "$status" -ne 1 ]; then
    echo "check-fold-case: $name FAIL (the proof must end in exit 1, not $status)"
    exit 1
fi
found=$(grep -o "Found difference for PO: [^ ]*" "$folder/eqcheck.out" | head -1)
if ! echo "$found" | grep -qE "PO: $pins\$"; then
    echo "check-fold-case: $name FAIL (exit 1, but the difference is not at $pins: ${found:-none named})"
    exit 1
fi
echo "check-fold-case: $name PASS (found unequal at ${found#*PO: }, exit 1 in $(cat "$folder/seconds") s)"
