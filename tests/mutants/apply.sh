#!/bin/bash
set -euo pipefail

if [ $# != 2 ]; then
    echo "usage: apply.sh MUTATION.sed FOLDER" >&2
    exit 2
fi

# The script's "# source:" line names the RTL file. The copy must differ from it in exactly one place, so
# a script that matches nothing fails here.

script=$1
folder=$2
source=$(sed -n 's/^# source: //p' "$script")
if [ -z "$source" ] || [ ! -f "$source" ]; then
    echo "apply.sh: $script names no readable source" >&2
    exit 1
fi

mkdir -p "$folder"
copy=$folder/$(basename "$source")
cp "$source" "$copy"
sed -i -f "$script" "$copy"

hunks=$(diff "$source" "$copy" | grep -c '^[0-9]' || true)
if [ "$hunks" != 1 ]; then
    echo "apply.sh: $(basename "$script" .sed) changed $hunks places in $source, not one" >&2
    exit 1
fi
place=$(diff "$source" "$copy" | grep '^[0-9]' || true)
echo "$(basename "$script" .sed): $source, $place"
