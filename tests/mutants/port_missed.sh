#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: port_missed.sh NAME equal|different FOLDER [OPTIONS OF port_missed.py]" >&2
    exit 2
fi

name=$1
expect=$2
folder=$3
shift 3
here=$(dirname "$(realpath "$0")")

verdict() {
    echo "MUTANT $name $1"
    [ "$1" != "${1#PASS}" ]
}

# PROOF
# Slot 3's miss flag without reset against the port as it is, by k-induction.
if ! python3 "$here/port_missed.py" "$folder" --slots 3 "$@" > "$folder/script.log" 2>&1; then
    verdict "FAIL: the proof could not be written, see $folder/script.log"
    exit 1
fi
start=$(date +%s)
(cd "$folder" && timeout 900 sby -f port_missed.sby prove > prove.log 2>&1)
seconds=$(( $(date +%s) - start ))
if grep -q 'DONE (PASS' "$folder/prove.log"; then
    status=PASS
elif grep -q 'DONE (FAIL' "$folder/prove.log"; then
    status=FAIL
else
    status=""
fi

case "$expect:$status" in
    equal:PASS)
        verdict "PASS: outputs equal in every cycle from reset, proved by k-induction ($seconds s)" ;;
    different:FAIL)
        verdict "PASS: control told apart as expected ($(grep -o 'Assert failed.*\|BMC failed.*\|failed assertion.*' "$folder/prove.log" | head -1), $seconds s)" ;;
    equal:FAIL)
        verdict "FAIL: outputs differ, see $folder/prove.log" ;;
    different:PASS)
        verdict "FAIL: control not told apart" ;;
    *)
        verdict "FAIL: no answer, see $folder/prove.log" ;;
esac
