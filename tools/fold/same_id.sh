#!/bin/sh
# Give a release 3.2 file the ID of its release 4.0 counterpart

set -eu
file=$1
old=$2
new=$3
folded=$4

# Exactly one line may hold the old ID
lines=$(grep -c "ID_VALUE = 32'h$old" "$file" || true)
if [ "$lines" -ne 1 ]; then
    echo "fold: $file has $lines lines with ID 32'h$old, expected one"
    exit 1
fi
sed -i "/ID_VALUE = 32'h$old/s/32'h$old/32'h$new/" "$file"

# With the ID rewritten, the copy must equal the folded file
if ! cmp -s "$file" "$folded"; then
    echo "fold: $file differs from $folded in more than its ID"
    diff "$file" "$folded" || true
    exit 1
fi
echo "fold: $file takes ID 32'h$new and now equals $folded"
