#!/bin/bash
# every step runs even after a failure, so that one landing shows every miss
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-12}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step function signoff run signoff/hbin.toml -j "$cores" --only lock,design,bench,coverage,mutants --out build/signoff-function
step place make place CORES=8
step early signoff run signoff/hbin.toml -j "$cores" --early build/hbin/3_place.odb --out build/signoff-early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step vt-share make vt-share
step vt-share-bad-input make vt-share-fails
step xcheck make xcheck
step xcheck-bad-input make xcheck-fails
step scan-shift make scan-shift
step scan-shift-bad-input make scan-shift-fails
step handoff-bad-input make handoff-check-fails
step gate-check make gate-check
step gate-check-bad-input make gate-check-fails
step reset-check make reset-check
step reset-check-bad-input make reset-check-fails
step coalescer-check make coalescer-check
step coalescer-check-bad-input make coalescer-check-fails
step prove make prove
step prove-bad-input make prove-fails
step trace-compare make trace-compare

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
