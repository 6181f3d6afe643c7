#!/bin/bash
# every step runs even after a failure, so that one landing shows every miss
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-12}

# a sign-off run takes a third of the cores, at 12 what the placement leaves
signoff_cores=$((cores / 3 > 0 ? cores / 3 : 1))
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

names=()
threads=()
after=()
commands=()

# Each step names the threads that its tools are pinned to and the steps that
# must have ended before it starts. Steps start in the order listed, whenever
# their threads fit into the cores still free.
step() {
    names+=("$1")
    threads+=("$2")
    after+=("$3")
    commands+=("$4")
}

# Steps that share a build folder or a make target run one after the other.
# Scan-shift and its bad input write the same netlist, and the three rule
# checks share build/gate/rtl. The cell models in build/checks/cells are built
# by the first step that needs them, so xcheck-bad-input, scan-shift,
# scan-shift-bad-input and xcheck run in that order.

# placed database and the checks on it
step place 8 - "make place CORES=8"
step scan-shift 5 place,xcheck-bad-input "make scan-shift"
step scan-shift-bad-input 5 scan-shift "make scan-shift-fails"
step early "$signoff_cores" place "signoff run signoff/hbin.toml -j $signoff_cores --early build/hbin/3_place.odb --out build/signoff-early"
step floorplan 1 place "make check-floorplan"
step vt-share 4 place "make vt-share"
step vt-share-bad-input 4 place "make vt-share-fails"
step xcheck 1 place,scan-shift-bad-input "make xcheck"

# checks on the RTL alone
step function "$signoff_cores" - "signoff run signoff/hbin.toml -j $signoff_cores --only lock,design,bench,coverage,mutants --out build/signoff-function"
step xcheck-bad-input 4 - "make xcheck-fails"
step trace-compare 4 - "make trace-compare"
step trace-compare-bad-input 4 trace-compare "make trace-compare-fails"
step unit-egress 4 - "make unit-egress"
step unit-egress-bad-input 4 unit-egress "make unit-egress-fails"
step reset-check-bad-input 4 - "make reset-check-fails"
step coalescer-check-bad-input 4 - "make coalescer-check-fails"
step gate-check-bad-input 4 - "make gate-check-fails"
step gate-check 4 - "make gate-check"
step reset-check 4 gate-check "make reset-check"
step coalescer-check 4 reset-check "make coalescer-check"
step prove-bad-input 4 - "make prove-fails"
step prove 4 - "make prove"
step handoff-bad-input 1 - "make handoff-check-fails"
step floorplan-bad-input 1 - "make check-floorplan-fails"

# one step in the background, its output and CPU time to its own files
run_step() {
    local index=$1
    (eval "${commands[index]}") > "$logs/${names[index]}.log" 2>&1
    local status=$?
    times > "$logs/${names[index]}.times"
    return "$status"
}

cpu_seconds() {
    tail -n 1 "$logs/$1.times" 2>/dev/null |
        awk '{ total = 0; for (i = 1; i <= 2; i++) { split($i, part, /[ms]/); total += part[1] * 60 + part[2] } printf "%.0f", total }'
}

# Steps in the background ignore SIGINT, so an interrupt stops the whole
# process group here, or they would run on.
trap 'trap "" TERM; kill -TERM 0; exit 130' INT TERM

declare -A ended step_of
state=()
begin=()
took=()
result=()
free=$cores
running=0
waiting=${#names[@]}
for index in "${!names[@]}"; do
    state[index]=waiting
done

ready() {
    local need
    for need in ${after[$1]//,/ }; do
        [ "$need" = - ] || [ -n "${ended[$need]:-}" ] || return 1
    done
}

start_ready() {
    local index
    for index in "${!names[@]}"; do
        [ "${state[index]}" = waiting ] && ready "$index" || continue
        if [ "${threads[index]}" -le "$free" ] || [ "$running" -eq 0 ]; then
            run_step "$index" &
            step_of[$!]=$index
            state[index]=running
            begin[index]=$SECONDS
            free=$((free - threads[index]))
            running=$((running + 1))
            waiting=$((waiting - 1))
            echo "start ${names[index]} at $SECONDS s, ${threads[index]} threads"
        fi
    done
}

passed=0
failed=0
failures=()
while [ "$waiting" -gt 0 ] || [ "$running" -gt 0 ]; do
    start_ready
    if [ "$running" -eq 0 ]; then
        for index in "${!names[@]}"; do
            if [ "${state[index]}" = waiting ]; then
                echo "== ${names[index]}: FAIL, it waits for ${after[index]}, which are not all steps"
                state[index]=ended
                result[index]=FAIL
                took[index]=0
                failed=$((failed + 1))
                failures+=("${names[index]}")
            fi
        done
        break
    fi

    finished=
    wait -n -p finished
    status=$?
    if [ -z "$finished" ]; then
        echo "ci: wait returned $status with no step ended"
        failed=$((failed + 1))
        break
    fi
    index=${step_of[$finished]}
    unset "step_of[$finished]"
    free=$((free + threads[index]))
    running=$((running - 1))
    state[index]=ended
    ended[${names[index]}]=1
    took[index]=$((SECONDS - begin[index]))

    echo "== ${names[index]}: ${commands[index]}"
    cat "$logs/${names[index]}.log"
    if [ "$status" -eq 0 ]; then
        result[index]=pass
        passed=$((passed + 1))
    else
        result[index]=FAIL
        failed=$((failed + 1))
        failures+=("${names[index]}")
    fi
    echo "-- ${names[index]}: ${result[index]} after ${took[index]} s, log $logs/${names[index]}.log"
done

# step times in seconds
echo
printf "%-28s %-6s %6s %6s %6s\n" step result start wall cpu
for index in "${!names[@]}"; do
    printf "%-28s %-6s %6s %6s %6s\n" "${names[index]}" "${result[index]:-}" "${begin[index]:--}" "${took[index]:--}" \
        "$(cpu_seconds "${names[index]}")"
done
echo "ci: $SECONDS s on $cores cores"

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
