#!/bin/bash
# The project's own checks on a routed design: floorplan and scan targets on
# its database, scan shift through every chain of its netlist, the SLVT share,
# a four-state run for unknown control outputs after reset, and the clock tree's
# insertion delay, skew and hold buffers on the extracted wires, and hold from
# every input port at FF. Every check
# runs even after a miss, so that one run shows them all.
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:?usage: own_checks.sh BUILD/STAGE (without extension)}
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

for file in "$design.odb" "$design.v" "$design.spef"; do
    if [ ! -s "$file" ]; then
        echo "FAIL $file not found"
        exit 1
    fi
done

step floorplan env CHECK_DESIGN="$design.odb" openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
step scan-shift make --no-print-directory scan-shift ODB="$design.odb"
step vt-share make --no-print-directory vt-share ODB="$design.odb"
step xcheck make --no-print-directory xcheck XCHECK_DESIGN="$design.v"
step clock-tree env CHECK_DESIGN="$design.odb" CHECK_SPEF="$design.spef" \
    CHECK_LIMITS="insertion_ps 300 skew_ps 60 port_skew_ps 30 hold_buffers 1000" \
    openroad -exit -no_init -threads 4 scripts/clock_tree.tcl
step input-hold env CHECK_DESIGN="$design.odb" CHECK_SPEF="$design.spef" \
    openroad -exit -no_init -threads 4 scripts/input_hold.tcl

if [ "$failed" -gt 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
