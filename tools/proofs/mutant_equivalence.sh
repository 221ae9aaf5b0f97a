#!/bin/bash
set -uo pipefail

if [ $# -lt 7 ]; then
    echo "usage: mutant_equivalence.sh NAME equal|different TOP JOB FOLDER LIBRARY,LIBRARY.. FILES.." >&2
    exit 2
fi

name=$1
expect=$2
top=$3
job=$4
work=$(realpath "$5")
libraries=(${6//,/ })
shift 6
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

verdict() {
    echo "MUTANT $name $1"
    [ "$1" != "${1#PASS}" ]
}

original=()
mutated=()
for file in "$@"; do
    original+=("$file")
    if [ -f "$work/mutated/$(basename "$file")" ]; then
        mutated+=("$work/mutated/$(basename "$file")")
    else
        mutated+=("$file")
    fi
done

# REFERENCE AND NETLIST
# eqcheck takes a netlist on the candidate side, so the mutated copy is synthesized. It refuses inputs in its
# own folder, so they lie in in/.
rm -rf "$work/in"
mkdir -p "$work/in"
if ! gatesyn ref --top "$top" "${library_options[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
        "${original[@]}" > "$work/ref.log" 2>&1; then
    tail -3 "$work/ref.log"
    verdict "FAIL: no reference, see $work/ref.log"
    exit 1
fi
if ! gatesyn --top "$top" "${library_options[@]}" --threads 1 --same-polarity --registers keep --stages "$work/in/stages" \
        -o "$work/in/net.v" "${mutated[@]}" > "$work/syn.log" 2>&1; then
    tail -3 "$work/syn.log"
    verdict "FAIL: the mutated copy was not synthesized, see $work/syn.log"
    exit 1
fi

liberty=$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')
sed -e "s|@LIBERTY@|$liberty|" "$job" > "$work/job.yaml"
start=$SECONDS
(cd "$work" && eqcheck --config job.yaml > eq.log 2>&1)
code=$?
seconds=$((SECONDS - start))

case "$expect:$code" in
    equal:0)
        verdict "PASS: outputs equal in every cycle from reset, proved for all cycles by the equivalence check ($seconds s)" ;;
    different:1)
        port=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$work/eq.log" | head -1)
        verdict "PASS: control told apart as expected, first difference at ${port:-the ports} ($seconds s)" ;;
    equal:1)
        verdict "FAIL: outputs differ, see $work/eq.log" ;;
    different:0)
        verdict "FAIL: control not told apart" ;;
    *)
        verdict "FAIL: no answer (exit $code), see $work/eq.log" ;;
esac
