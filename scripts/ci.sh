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

# ECO SOURCES
# The counter ECO's RTL and testbench are the frozen ones with the patches of eco/ applied.
step "eco sources" make eco-source > build/ci/sources.log 2>&1
step "metal sources" make metal-source >> build/ci/sources.log 2>&1
cat build/ci/sources.log

# FUNCTION
# Two streams, one for each level's configurations, since the top's mutant runs are the longest step.
function_run() {
    step "function $1" signoff run signoff/$1.toml --only lock,design,bench,coverage,mutants \
        -j "$function_threads" --out build/ci/$1-function
}
top_function_steps() {
    step lock signoff lock
    function_run dedup_top
    function_run dedup_top_eco
}
port_function_steps() {
    function_run dedup_port
    function_run dedup_port_eco
    step xcheck make xcheck THREADS="$function_threads"
    step "xcheck eco" make xcheck ECO=1 THREADS="$function_threads"
    step "eco test fails on 1.0" make eco-test-on-frozen THREADS="$function_threads"
    step "xcheck metal" make xcheck METAL=1 THREADS="$function_threads"
    step "saturation test" make bench METAL=1 BENCH_ONLY_EXTRA=1 THREADS="$function_threads"
    step "saturation test fails on 1.3" make metal-test-on-spares THREADS="$function_threads"
}
top_function_steps > build/ci/function_top.log 2>&1 &
top_function_job=$!
port_function_steps > build/ci/function_port.log 2>&1 &
port_function_job=$!

# FLOW AT FULL SIZE
# The partition goes to its views and its counter ECO to its own, since the compact top reads them, and the compact
# top is laid out from synthesis through detailed routing to its final database; then both take their spare cells.
# The top of release 1.0 and its ECO (release 1.1) are left to the release run (make signoff), which rebuilds them
# and compares their digests.
{
    step "flow dedup_port" make views LEVEL=dedup_port THREADS="$threads"
    step "eco dedup_port" make views LEVEL=dedup_port ECO=1 THREADS="$threads"
    step "flow compact dedup_top" make final LEVEL=dedup_top COMPACT=1 THREADS="$threads"

    # CHECKS OF THE PLACED AND ROUTED LEVELS
    level=dedup_port
    step "check flow $level" make check-flow LEVEL=$level THREADS="$threads"
    step "early $level" signoff run signoff/$level.toml --early build/$level/3_place.def -j "$threads" \
        --out build/ci/$level-early
    step "floorplan $level" make check-floorplan LEVEL=$level THREADS="$threads"
    step "scan $level" make scan LEVEL=$level SCAN_NETLIST=build/$level/last_flow.v THREADS="$threads"
    step "equivalence $level" make equiv LEVEL=$level NETLIST=build/$level/last_flow.v THREADS="$threads"
    step "eco scan $level" make scan LEVEL=$level ECO=1 THREADS="$threads"
    step "eco equivalence $level" make equiv LEVEL=$level ECO=1 THREADS="$threads"
    step "eco reference equivalence $level" make equiv-patched LEVEL=$level THREADS="$threads"

    level=dedup_top
    step "check flow compact $level" make check-flow LEVEL=$level COMPACT=1 THREADS="$threads"
    step "early compact $level" signoff run signoff/dedup_top_compact.toml --early build/compact/$level/3_place.def \
        -j "$threads" --out build/ci/$level-compact-early
    step "floorplan compact $level" make check-floorplan LEVEL=$level COMPACT=1 THREADS="$threads"
    step "scan compact $level" make scan LEVEL=$level COMPACT=1 SCAN_NETLIST=build/compact/$level/last_flow.v \
        THREADS="$threads"
    step "equivalence compact $level" make equiv LEVEL=$level COMPACT=1 NETLIST=build/compact/$level/last_flow.v \
        THREADS="$threads"
    step "partition clocks compact $level" make partition-clocks COMPACT=1 THREADS="$threads"
    step "area compact $level" make top-area COMPACT=1 THREADS="$threads"

    # SPARE CELLS
    # Release 1.3 on the partition's ECO and the compact top: the spares stage and the final stage at both levels,
    # the spare report, the scan shift and the equivalence proof of each final netlist.
    for level in dedup_port dedup_top; do
        step "spares $level" make final LEVEL=$level SPARES=1 THREADS="$threads"
    done
    for level in dedup_port dedup_top; do
        step "spare report $level" make spare-report LEVEL=$level THREADS="$threads"
        step "scan spares $level" make scan LEVEL=$level SPARES=1 THREADS="$threads"
        step "equivalence spares $level" make equiv LEVEL=$level SPARES=1 THREADS="$threads"
    done
    step "partition clocks spares" make partition-clocks SPARES=1 THREADS="$threads"

    # METAL-ONLY ECO
    # Release 1.4 on the spare layouts: the metal_eco stage at both levels (its list applied, the edited netlist
    # proved against the patched RTL, the changed nets routed with every other net held, the wiring compared with
    # release 1.3's), then the equivalence of the final netlists.
    for level in dedup_port dedup_top; do
        step "metal $level" make final LEVEL=$level METAL=1 THREADS="$threads"
        step "equivalence metal $level" make equiv LEVEL=$level METAL=1 THREADS="$threads"
    done
} > build/ci/flow.log 2>&1

wait $top_function_job $port_function_job
logs="build/ci/sources.log build/ci/function_top.log build/ci/function_port.log build/ci/flow.log"
cat build/ci/function_top.log build/ci/function_port.log build/ci/flow.log

echo
passed=$(cat $logs | grep -c '^=== .*: PASS (')
failed_steps=$(cat $logs | sed -n 's/^=== \(.*\): FAIL (.*/\1/p')
failed=$(printf '%s' "$failed_steps" | grep -c . || true)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(printf '%s' "$failed_steps" | paste -sd, -)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
