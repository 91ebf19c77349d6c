#!/usr/bin/env bash
# ==============================================================
# steps.sh
# The steps of continuous integration and their summary
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ci step: $name FAILED in $((SECONDS - start)) s"
    fi
}

step function        make function
step flow            make gds views
step route-gate      make route-gate
step layout-checks   make layout-checks
step floorplan-check make check-floorplan
step final-chains    make check-floorplan-final
step early           make early
step equivalence     make equiv-route
step scan-shift      make scan-shift
step reset-check     make reset-check
step slvt-share      make slvt-share

[ $failed -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
