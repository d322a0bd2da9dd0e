#!/bin/sh
# Both proofs of one top, then its PASS or FAIL line

set -u
top=$1
folder=$2
shift 2
here=$(dirname "$0")

verdict=PASS
notes=""
for direction in "32 40" "40 32"; do
    set -- $direction "$@"
    netlist_side=$1
    reference_side=$2
    shift 2
    proof=$folder/net${netlist_side}_rtl${reference_side}
    "$here/prove.sh" "$proof" "$top" "$folder/net$netlist_side/synth.v" "$folder/net$netlist_side/synth/stages" \
        "$folder/rel$reference_side.txt" "$@"
    status=$?
    seconds=$(cat "$proof/seconds" 2>/dev/null || echo "?")
    [ -f "$proof/summary" ] && sed "s|^|  ${proof##*/}: |" "$proof/summary"
    [ "$status" -eq 0 ] || verdict=FAIL
    netlist_release=${netlist_side%?}.${netlist_side#?}
    reference_release=${reference_side%?}.${reference_side#?}
    notes="$notes, $netlist_release netlist against $reference_release RTL exit $status in $seconds s"
done
echo "check-fold: $top $verdict (${notes#, })"
[ "$verdict" = PASS ]
