#!/bin/bash
set -uo pipefail

if [ $# -lt 6 ]; then
    echo "usage: prove.sh NAME equal|different TOP APART FOLDER FILES.. (mutated copies in FOLDER/mutated)" >&2
    exit 2
fi

name=$1
expect=$2
top=$3
apart=$4
folder=$5
shift 5
here=$(dirname "$(realpath "$0")")
limit=${PROOF_SECONDS:-600}
defines=${PROOF_DEFINES:-}

verdict() {
    echo "MUTANT $name $1"
    [ "$1" != "${1#PASS}" ]
}

original=()
mutated=()
for file in "$@"; do
    original+=("$(realpath "$file")")
    if [ -f "$folder/mutated/$(basename "$file")" ]; then
        mutated+=("$(realpath "$folder/mutated/$(basename "$file")")")
    else
        mutated+=("$(realpath "$file")")
    fi
done

# MITER
# Memories become registers and enables and resets become logic, so that registers pair one to one.
cat > "$folder/miter.ys" <<EOF
read_slang $defines ${original[*]} --top $top
hierarchy -top $top
proc; flatten; memory_collect; memory_map; opt_clean; dffunmap
chformal -remove -assert
rename $top gold
design -stash gold
read_slang $defines ${mutated[*]} --top $top
hierarchy -top $top
proc; flatten; memory_collect; memory_map; opt_clean; dffunmap
chformal -remove -assert
rename $top mutated
design -stash mutated
design -copy-from gold -as gold gold
design -copy-from mutated -as mutated mutated
miter -equiv -flatten -make_assert gold mutated miter
hierarchy -top miter
opt_clean
write_rtlil $folder/miter_raw.il
EOF
if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1; then
    tail -5 "$folder/miter.log"
    verdict "FAIL: the miter was not built, see $folder/miter.log"
    exit 1
fi
if ! python3 "$here/couple.py" "$folder/miter_raw.il" "$folder/miter.il" in_rst_n "$apart" > "$folder/couple.log" 2>&1; then
    cat "$folder/couple.log"
    verdict "FAIL: the two sides were not paired"
    exit 1
fi

# PROOF
# Property-directed reachability either proves the assertions for every cycle or gives a trace.
cat > "$folder/proof.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter
opt -keepdc

[files]
$folder/miter.il
EOF
rm -rf "$folder/proof"
start=$SECONDS
timeout "$limit" sby -f "$folder/proof.sby" > "$folder/proof.log" 2>&1
seconds=$((SECONDS - start))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/proof.log" | tail -1)
pairs=$(sed -n 's/^registers paired: \([0-9]*\).*/\1/p' "$folder/couple.log")

case "$expect:$status" in
    equal:PASS)
        verdict "PASS: outputs equal in every cycle from reset, proved for all cycles ($pairs register pairs, $seconds s)" ;;
    different:FAIL)
        failed=$(grep -o 'failed assertion .*' "$folder/proof.log")
        step=$(echo "$failed" | grep -o 'step [0-9]*' | head -1)
        if echo "$failed" | grep -q create_miter_equiv; then
            where="the ports"
        else
            index=$(echo "$failed" | head -1 | sed 's/.*couple_\(merged\|lemma\)\([0-9]*\)_check.*/\1\2/')
            where="register $(sed -n "s/^$index //p" "$folder/couple.log") (not yet at the ports)"
        fi
        verdict "PASS: control told apart as expected, first difference at $where${step:+ in $step} ($seconds s)" ;;
    equal:FAIL)
        verdict "FAIL: outputs differ, trace in $folder/proof" ;;
    different:PASS)
        verdict "FAIL: control not told apart" ;;
    *)
        verdict "FAIL: no answer (${status:-stopped after $limit s}), see $folder/proof.log" ;;
esac
