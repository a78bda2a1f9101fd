#!/usr/bin/env bash
# Each step runs even if an earlier one failed, so one landing shows every miss.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    if "$@"; then
        echo "=== $name: PASS ($((SECONDS - started)) s)"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
        failed=$((failed + 1))
        failed_steps+=("$name")
    fi
}

# FUNCTION
step lock signoff lock
for level in dedup_port dedup_top; do
    step "function $level" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants \
        -j "$threads" --out build/ci/$level-function
done
step xcheck make xcheck THREADS="$threads"

# FLOW AT FULL SIZE
# The partition goes to its final stage, since the top reads its abstract and timing views.
step "flow dedup_port" make views LEVEL=dedup_port THREADS="$threads"
step "flow dedup_top" make eco LEVEL=dedup_top THREADS="$threads"

# CHECKS OF THE PLACED AND ROUTED LEVELS
for level in dedup_port dedup_top; do
    step "check flow $level" make check-flow LEVEL=$level THREADS="$threads"
    step "early $level" signoff run signoff/$level.toml --early build/$level/3_place.def -j "$threads" \
        --out build/ci/$level-early
    step "floorplan $level" make check-floorplan LEVEL=$level THREADS="$threads"
    step "scan $level" make scan LEVEL=$level SCAN_NETLIST=build/$level/last_flow.v \
        SCAN_PORT_NETLIST=build/dedup_port/last_flow.v THREADS="$threads"
    step "equivalence $level" make equiv LEVEL=$level NETLIST=build/$level/last_flow.v THREADS="$threads"
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
