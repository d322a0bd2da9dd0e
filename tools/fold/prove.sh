#!/bin/sh
# One proof: a netlist of one side against the reference written from the other
# side's sources, with the partition boxed. Exits with eqcheck's status.

set -u
folder=$1
top=$2
netlist=$3
stages=$4
sources=$5
shift 5
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
THREADS=${THREADS:-4}
WALL=${WALL:-1800}

rm -rf "$folder"
mkdir -p "$folder/in" || exit 5
if [ ! -s "$sources" ]; then
    echo "fold: no sources list $sources"
    exit 4
fi

# Reference
lib_options=""
lib_list=""
for lib in "$@"; do
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list'$lib', "
done
if ! $GATESYN ref --top "$top" $lib_options --blackbox lpc_part --findings "$folder/in/ref.found" \
        -o "$folder/in/ref.v" $(cat "$sources") > "$folder/ref.log" 2>&1; then
    tail -20 "$folder/ref.log"
    echo "fold: no reference for $top from $sources"
    exit 4
fi
if grep -q "^stop" "$folder/in/ref.found"; then
    grep "^stop" "$folder/in/ref.found"
    exit 4
fi

# Netlist and hints
cp "$netlist" "$folder/in/net.v" || exit 5
cp -r "$stages" "$folder/in/stages" || exit 5

# Job
# golden_x stays free even where the findings name an x, so the netlist must
# agree whatever value the x takes.
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$WALL|" "$(dirname "$0")/job.yaml" > "$folder/job.yaml"

# eqcheck refuses a path through a symbolic link, so run in the real folder
real=$(cd "$folder" && pwd -P)
start=$(date +%s)
(cd "$real" && $EQCHECK --config job.yaml > eqcheck.out 2>&1)
status=$?
end=$(date +%s)
echo "$status" > "$folder/exit"
echo $((end - start)) > "$folder/seconds"
tail -1 "$folder/eqcheck.out" > "$folder/summary"
exit $status
