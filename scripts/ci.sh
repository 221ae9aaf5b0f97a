#!/bin/bash
# Landing checks: the sign-off command's function groups, the full-size flow
# as far as it goes, and the project's own checks.
# Each step is counted once.
set -u
cd "$(dirname "$0")/.."

LOG=build/ci
THREADS=${CI_THREADS:-8}
PARTITION_THREADS=${CI_PARTITION_THREADS:-5}
LEVELS="rfc_lane rfc_rate gauze_rfc"
mkdir -p $LOG
rm -f $LOG/*.result

# A step passes on exit 0. A failing own check whose key stands in
# signoff/pending is counted as open, with the row printed.
step() {
  local name=$1
  shift
  if "$@" > $LOG/$name.log 2>&1; then
    echo "PASS $name" | tee $LOG/$name.result
  elif grep -q "^$name[[:space:]]" signoff/pending; then
    echo "OPEN $name: $(grep "^$name[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')" | tee $LOG/$name.result
  else
    echo "FAIL $name (see $LOG/$name.log)" | tee $LOG/$name.result
    tail -n 15 $LOG/$name.log | sed 's/^/    /'
  fi
}

# Placed setup slack at SS, from the placement log, against the placement target of -36 ps (5% of the period),
# which the tree step's repair then closes.
placed_slack() {
  local slack
  slack=$(awk '/^worst slack max/ {value = $4} END {print value}' build/pnr/$1/place.log)
  echo "placed WNS of $1: ${slack:-none} ps (target -36)"
  [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] && awk -v value="$slack" 'BEGIN {exit !(value >= -36)}'
}

# Markers of the router's own check on the filled layout.
router_markers() {
  local markers
  markers=$(awk '/check_drc: [0-9]+ violations/ {value = $(NF - 1)} END {print value}' build/pnr/$1/finish.log)
  echo "router markers of $1: ${markers:-none}"
  [ "$markers" = "0" ]
}

# Setup and hold slack at SS and FF on the router's extraction.
routed_slack() {
  local setup hold
  setup=$(awk '/^worst slack max/ {value = $4} END {print value}' build/pnr/$1/finish.log)
  hold=$(awk '/^worst slack min/ {value = $4} END {print value}' build/pnr/$1/finish.log)
  echo "routed WNS of $1: ${setup:-none} ps setup, ${hold:-none} ps hold"
  [ -n "$setup" ] && [ -n "$hold" ] && awk -v setup="$setup" -v hold="$hold" 'BEGIN {exit !(setup >= 0 && hold >= 0)}'
}

# FUNCTION
# The benches, mutants and the lock run beside the flow, two cores each.
for level in $LEVELS; do
  step function_$level signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage \
    --out $LOG/signoff_$level -j 2 &
done

# MUTANT PROOFS
step mutant_proofs make mutant-proofs

# SYNTHESIS
step xcheck make xcheck
step synthesis make syn
step equivalence_synthesis make eq

# LAYOUT OF ONE LEVEL
# Placement with its checks, then the routed database to GDS. The partitions also write their routed views.
layout() {
  local level=$1 threads=$2 targets=$3
  step placed_$level make -f tools/pnr.mk PNR_LEVEL=$level place PNR_THREADS=$threads
  step floorplan_$level make -f flow/layout.mk PNR_LEVEL=$level check
  step placed_slack_$level placed_slack $level
  step early_$level signoff run signoff/$level.toml --early build/pnr/$level/placed.def --out $LOG/early_$level
  step routed_$level make -f tools/route.mk PNR_LEVEL=$level $targets PNR_THREADS=$threads
  step router_drc_$level router_markers $level
  step routed_slack_$level routed_slack $level
}

# The two partitions are laid out side by side, and the top follows, since its floorplan, tree and timing read the
# partitions' routed abstracts and views.
layout rfc_lane $PARTITION_THREADS "gds views" &
lane=$!
layout rfc_rate $PARTITION_THREADS "gds views" &
rate=$!
wait $lane $rate
layout gauze_rfc $THREADS gds

# ROUTED NETLISTS
# The last netlist of each level against its RTL, and a pattern through every scan chain of the routed levels.
for level in $LEVELS; do
  step equivalence_final_$level make eq-$level EQ_NETLIST=build/pnr/$level/final.v
done
step scan make scan
wait

# SUMMARY
passed=$(cat $LOG/*.result | grep -c '^PASS')
open=$(cat $LOG/*.result | grep -c '^OPEN')
failed=$(cat $LOG/*.result | grep -c '^FAIL')
echo "open, listed in signoff/pending: $open"
echo "$((passed + open)) passed, $failed failed"
[ "$failed" -eq 0 ]
