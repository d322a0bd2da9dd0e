#!/bin/sh
# Proofs that a mutant changes nothing at the ports. Each proof is a patch of
# a copy of the project and an SBY job, and passes only on a proved PASS.
# Usage: tests/proofs/run.sh [NAME...]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${PROOF_WORK:-$root/build/proofs}
limit=${PROOF_SECONDS:-600}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

names=${*:-unwrap_sum_match part_res_last_reset}
status=0
for name in $names; do
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/src"
    (cd "$root" && tar cf - rtl tests/proofs) | (cd "$dir/src" && tar xf -)
    if ! (cd "$dir/src" && patch -p1 --quiet < "$here/$name.patch"); then
        echo "FAIL  $name: the proof patch does not apply"
        status=1
        continue
    fi
    cp "$here/$name.sby" "$dir/$name.sby"
    if (cd "$dir" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1); then
        :
    fi
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/sby.log" | tail -1)
    if [ "$verdict" = "PASS" ]; then
        echo "PASS  $name: $(grep -o 'engine_0 ([^)]*) returned PASS' "$dir/sby.log" | head -1)"
    else
        echo "FAIL  $name: ${verdict:-no verdict within $limit s} (log $dir/sby.log)"
        status=1
    fi
done
exit $status
