#!/usr/bin/env bash
# ==============================================================
# steps.sh
# The steps of continuous integration and their summary
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Five lanes run side by side: the bench, coverage and mutants on the
# RTL; the layout flow, the parity ECO on its routed database, the
# prefetch ECO on the parity database and the checks of all three; the
# early sign-off of the placed layout, which starts once placement is
# saved, then the bench, coverage and mutants of the parity change; the
# bench, coverage and mutants of the prefetch change with its page
# watch runs; and the level with gated SRAM clocks, its flow through
# routing, route gate, views and own checks, then its bench, coverage,
# mutants and page watch runs. Thread counts keep the lanes within the
# machine's cores.
FUNCTION_JOBS=${FUNCTION_JOBS:-4}
FLOW_THREADS=${FLOW_THREADS:-6}
EARLY_JOBS=${EARLY_JOBS:-4}
ECO2_JOBS=${ECO2_JOBS:-6}
LP_THREADS=${LP_THREADS:-6}
LP_JOBS=${LP_JOBS:-6}

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
    local lane=$1 name=$2
    shift 2
    local start=$SECONDS
    echo "=== ci step: $name started" >> "$logs/$lane.log"
    if "$@" >> "$logs/$lane.log" 2>&1; then
        echo "$name passed $((SECONDS - start))" >> "$logs/$lane.result"
    else
        echo "$name FAILED $((SECONDS - start))" >> "$logs/$lane.result"
        return 1
    fi
}

# ==============================================================
# Lanes
# ==============================================================

# the patched sources of both changes are made once, before any lane
# reads them
wait_for() {
    while [ ! -e "$logs/$1.done" ] && [ ! -e "$logs/$1.failed" ]; do sleep 10; done
    [ -e "$logs/$1.done" ]
}

function_lane() {
    if step function eco-src make eco-src eco2-src lp-src; then touch "$logs/eco-src.done"; else touch "$logs/eco-src.failed"; fi
    step function function make function JOBS=$FUNCTION_JOBS
}

eco2_lane() {
    wait_for eco-src || { echo "eco2-function FAILED 0" >> "$logs/eco2.result"; return 1; }
    step eco2 eco2-function make eco2-function JOBS=$ECO2_JOBS
    step eco2 eco2-watch make eco2-watch
    step eco2 eco2-watch-fault make eco2-watch-fault
    step eco2 eco2-watch-bad make eco2-watch-bad
}

flow_lane() {
    step flow place make place THREADS=$FLOW_THREADS || { touch "$logs/place.failed"; return 1; }
    touch "$logs/place.done"
    step flow flow            make gds views THREADS=$FLOW_THREADS
    step flow route-gate      make route-gate
    step flow views-check     make views-check
    step flow layout-checks   make layout-checks JOBS=$FLOW_THREADS
    step flow floorplan-check make check-floorplan
    step flow final-chains    make check-floorplan-final
    step flow equivalence     make equiv-route
    step flow scan-shift      make scan-shift
    step flow reset-check     make reset-check
    step flow slvt-share      make slvt-share
    step flow m4-spacing      make m4-spacing
    step flow def-names       make def-names
    wait_for eco-src || { echo "eco-flow FAILED 0" >> "$logs/flow.result"; return 1; }
    step flow eco-flow        make eco-parity THREADS=$FLOW_THREADS
    step flow eco-route-gate  make eco-route-gate
    step flow eco-views-check make eco-views-check THREADS=$FLOW_THREADS
    step flow eco-own-checks  make eco-own-checks
    if step flow eco2-flow make eco-prefetch THREADS=$FLOW_THREADS; then touch "$logs/eco2-flow.done"
    else touch "$logs/eco2-flow.failed"; fi
    step flow eco2-route-gate  make eco2-route-gate
    step flow eco2-changes     make eco2-changes
    step flow eco2-changes-bad make eco2-changes-bad
    step flow eco2-views-check make eco2-views-check THREADS=$FLOW_THREADS
    step flow eco2-own-checks  make eco2-own-checks
}

# The derivative's own checks read the base's floorplan and the prefetch
# database's DEF, so they wait for the flow lane's prefetch stage.
lp_lane() {
    wait_for eco-src || { echo "lp-flow FAILED 0" >> "$logs/lp.result"; return 1; }
    step lp lp-flow           make lp-layout THREADS=$LP_THREADS
    step lp lp-route-gate     make lp-route-gate THREADS=$LP_THREADS
    step lp lp-route-gate-bad make lp-route-gate-bad
    step lp route-gate-bad    make route-gate-bad
    step lp lp-views-check    make lp-views-check THREADS=$LP_THREADS
    step lp lp-function       make lp-function JOBS=$LP_JOBS
    step lp lp-watch          make lp-watch
    wait_for eco2-flow || { echo "lp-own-checks FAILED 0" >> "$logs/lp.result"; return 1; }
    step lp lp-own-checks     make lp-own-checks THREADS=$LP_THREADS
}

early_lane() {
    while [ ! -e "$logs/place.done" ] && [ ! -e "$logs/place.failed" ]; do sleep 10; done
    if [ -e "$logs/place.failed" ]; then
        echo "early FAILED 0" >> "$logs/early.result"
        return 1
    fi
    step early early make early-run JOBS=$EARLY_JOBS
    wait_for eco-src || { echo "eco-function FAILED 0" >> "$logs/early.result"; return 1; }
    step early eco-function make eco-function JOBS=$EARLY_JOBS
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
early_lane &
early_pid=$!
eco2_lane &
eco2_pid=$!
lp_lane &
lp_pid=$!
wait $function_pid $flow_pid $early_pid $eco2_pid $lp_pid

# ==============================================================
# Summary
# ==============================================================

passed=0
failed=0
failures=()
for lane in function flow early eco2 lp; do
    echo "=== ci lane: $lane"
    cat "$logs/$lane.log" 2>/dev/null
    while read -r name status seconds; do
        echo "=== ci step: $name $status in $seconds s"
        if [ "$status" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done < <(cat "$logs/$lane.result" 2>/dev/null)
done

# each lane must have reported every one of its steps
expected=39
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: $((passed + failed)) of $expected steps reported"
    failed=$((failed + 1))
fi

[ $failed -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
