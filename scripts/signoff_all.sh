#!/bin/bash
# Whole sign-off, called by 'make signoff' from the project's root.
#
# Every level is rebuilt to GDS, the partitions first with their routed views. Each level is then signed off, and
# the own checks run. Runs that do not depend on each other go side by side, each with its thread count pinned, so
# that runs repeat exactly:
#
#   layout     rfc_lane and rfc_rate side by side, then gauze_rfc
#   phase 1    sign-off of rfc_lane and rfc_rate
#   phase 2    sign-off of gauze_rfc, which reads both partitions' runs, beside the own checks that need no
#              sign-off output
#   phase 3    flat timing, which reads every level's sign-off parasitics
#
# The machine's used memory is logged every 30 s to memory.log, and its peak is printed with the summary.
# Each phase waits for its own runs by process id, since the memory logger runs to the end.
# A failing step does not stop the rest; the summary counts it, and the script exits 1 if any step failed.
#
# Environment: SIGNOFF_LOG (folder for logs and summary), SIGNOFF_FLAGS (extra options for every sign-off run,
# such as --record), and the thread counts below.
set -u
LOG=${SIGNOFF_LOG:?SIGNOFF_LOG is not set}
FLAGS=${SIGNOFF_FLAGS:-}
MAKE_CMD=${MAKE:-make}
LAYOUT_THREADS=${LAYOUT_THREADS:-7}         # each partition's layout; the top takes twice that
J_PARTITION=${SIGNOFF_J_PARTITION:-7}       # each partition's sign-off in phase 1
J_TOP=${SIGNOFF_J_TOP:-13}                  # gauze_rfc in phase 2
SLVT_LIMIT=${SLVT_LIMIT:-35}
SUMMARY=$LOG/summary.txt

mkdir -p "$LOG"
rm -f "$SUMMARY" "$LOG/memory.log"
make_q() { "$MAKE_CMD" --no-print-directory "$@"; }

# step NAME COMMAND...: runs the command with its output in NAME.log, and adds a line with its times to the summary.
step() {
    local name=$1 start end
    shift
    start=$(date -u +%H:%M)
    if "$@" > "$LOG/$name.log" 2>&1; then
        end=$(date -u +%H:%M)
        echo "PASS $name ($start to $end UTC)"
    else
        end=$(date -u +%H:%M)
        echo "FAIL $name ($start to $end UTC, see $LOG/$name.log)"
    fi | tee -a "$SUMMARY"
}

# level NAME THREADS: one sign-off run in its default out folder (build/signoff/NAME), where the top's check of
# its levels looks for the partitions' runs. The command exits 0 on OPEN too, so the verdict line decides.
level() {
    local name=$1 threads=$2 start end status=0 verdict
    start=$(date -u +%H:%M)
    # shellcheck disable=SC2086
    signoff run "signoff/$name.toml" $FLAGS -j "$threads" > "$LOG/signoff_$name.log" 2>&1 || status=$?
    end=$(date -u +%H:%M)
    verdict=$(grep -o 'SIGNOFF [A-Z]*' "$LOG/signoff_$name.log" | tail -n 1)
    case "$status:$verdict" in
        "0:SIGNOFF PASS") echo "PASS signoff_$name ($start to $end UTC, -j $threads)";;
        "0:SIGNOFF OPEN") echo "OPEN signoff_$name ($start to $end UTC): every failure is on the pending list";;
        *) echo "FAIL signoff_$name ($start to $end UTC): ${verdict:-no verdict} (see $LOG/signoff_$name.log)";;
    esac | tee -a "$SUMMARY"
}

partition_layout() {
    make_q -f tools/pnr.mk PNR_LEVEL="$1" PNR_THREADS="$LAYOUT_THREADS" place \
        && make_q -f tools/route.mk PNR_LEVEL="$1" PNR_THREADS="$LAYOUT_THREADS" gds views
}
top_layout() {
    make_q -f tools/pnr.mk PNR_LEVEL=gauze_rfc PNR_THREADS=$((2 * LAYOUT_THREADS)) place \
        && make_q -f tools/route.mk PNR_LEVEL=gauze_rfc PNR_THREADS=$((2 * LAYOUT_THREADS)) gds
}

# Own checks that read no sign-off output.
own_checks() {
    local level
    for level in rfc_lane rfc_rate gauze_rfc; do
        step "floorplan_$level" make_q -f flow/layout.mk PNR_LEVEL=$level check
    done
    step floorplan_routed_gauze_rfc make_q floorplan-routed
    for level in rfc_lane rfc_rate gauze_rfc; do
        step "vt_share_$level" tclsh scripts/vt_share.tcl "build/pnr/$level/final.v" "$SLVT_LIMIT"
        step "clock_tree_$level" make_q "clock-tree-$level"
    done
    step sensor_supply make_q sensor-supply
    step scan make_q scan
    step xcheck make_q xcheck
}

( while sleep 30; do
      echo "$(date -u +%H:%M:%S) $(free -m | awk '/^Mem:/ {print $3}')"
  done > "$LOG/memory.log" ) &
watcher=$!
trap 'kill $watcher 2> /dev/null' EXIT
began=$(date -u +%s)

# LAYOUT
step synthesis make_q -j 3 syn
step layout_rfc_lane partition_layout rfc_lane & first=$!
step layout_rfc_rate partition_layout rfc_rate & second=$!
wait $first $second
step layout_gauze_rfc top_layout

# PHASE 1
level rfc_lane "$J_PARTITION" & first=$!
level rfc_rate "$J_PARTITION" & second=$!
wait $first $second

# PHASE 2
level gauze_rfc "$J_TOP" & first=$!
own_checks & second=$!
wait $first $second

# PHASE 3
step flat_timing make_q flat-timing

minutes=$(( ($(date -u +%s) - began) / 60 ))
peak=$(awk 'BEGIN {peak = 0} $2 > peak {peak = $2} END {print peak}' "$LOG/memory.log")
echo
echo "SIGN-OFF SUMMARY"
cat "$SUMMARY"
failed=$(grep -c '^FAIL' "$SUMMARY")
open=$(grep -c '^OPEN' "$SUMMARY")
passed=$(grep -c '^PASS' "$SUMMARY")
echo "$passed passed, $open open, $failed failed; $minutes minutes; peak memory in use ${peak} MiB"
[ "$failed" -eq 0 ]
