#!/usr/bin/env bash
# Each step runs even if an earlier one failed, so one landing shows every miss. Sign-off's function groups need
# no layout, so they run beside the flow on threads of their own.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
function_threads="${FUNCTION_THREADS:-4}"
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    if "$@"; then
        echo "=== $name: PASS ($((SECONDS - started)) s)"
    else
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# FUNCTION
# Two streams, one for each level, since the top's mutant runs are the longest step.
function_run() {
    step "function $1" signoff run signoff/$1.toml --only lock,design,bench,coverage,mutants \
        -j "$function_threads" --out build/ci/$1-function
}
top_function_steps() {
    step lock signoff lock
    function_run dedup_top
}
port_function_steps() {
    function_run dedup_port
    step xcheck make xcheck THREADS="$function_threads"
    step "bench extra tests" make bench BENCH_ONLY_EXTRA=1 THREADS="$function_threads"
    step "unmended tests" make unmended-tests THREADS="$function_threads"
}
top_function_steps > build/ci/function_top.log 2>&1 &
top_function_job=$!
port_function_steps > build/ci/function_port.log 2>&1 &
port_function_job=$!

# FLOW AT FULL SIZE
# The partition goes to its views, which the top reads, and the top to its final stage. Scan shift and the
# equivalence proof take each level's final netlist, so a level that stopped early fails them.
{
    step "flow dedup_port" make views LEVEL=dedup_port THREADS="$threads"
    step "flow dedup_top" make final LEVEL=dedup_top THREADS="$threads"

    for level in dedup_port dedup_top; do
        step "check flow $level" make check-flow LEVEL=$level THREADS="$threads"
        step "early $level" signoff run signoff/$level.toml --early build/$level/3_place.def -j "$threads" \
            --out build/ci/$level-early
        step "floorplan $level" make check-floorplan LEVEL=$level THREADS="$threads"
        step "scan $level" make scan LEVEL=$level THREADS="$threads"
        step "equivalence $level" make equiv LEVEL=$level NETLIST=build/$level/6_final.v THREADS="$threads"
        step "spare report $level" make spare-report LEVEL=$level THREADS="$threads"
    done
    step "area dedup_top" make top-area THREADS="$threads"
} > build/ci/flow.log 2>&1

wait $top_function_job $port_function_job
logs="build/ci/function_top.log build/ci/function_port.log build/ci/flow.log"
cat $logs

echo
passed=$(cat $logs | grep -c '^=== .*: PASS (')
failed_steps=$(cat $logs | sed -n 's/^=== \(.*\): FAIL (.*/\1/p')
failed=$(printf '%s' "$failed_steps" | grep -c . || true)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(printf '%s' "$failed_steps" | paste -sd, -)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
