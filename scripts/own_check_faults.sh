#!/usr/bin/env bash
# Runs each own sign-off check once on limits that no layout of this design can meet (tests/cases/own_checks)
# and passes only if every one of them ends in FAIL with a non-zero exit. A check that passes on these limits, or
# fails without its FAIL line (a crash, a missing input), makes this run fail.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/own_checks
log_dir=build/own_check_faults
mkdir -p "$log_dir"
bad=0

expect_fail() {
    local name=$1 word=$2
    shift 2
    local log=$log_dir/$name.log
    if "$@" >"$log" 2>&1; then
        echo "fault $name: the check passed on limits it cannot meet"
        bad=1
    elif grep -qE "^(unknown limit|unreadable line|missing |empty )" "$log"; then
        echo "fault $name: failed on its input, not on the limits: $(grep -m1 -E '^(unknown limit|unreadable line|missing |empty )' "$log")"
        bad=1
    elif grep -q "^$word FAIL" "$log"; then
        echo "fault $name: failed as it must ($(grep -c '\bFAIL\b' "$log") failing lines)"
    else
        echo "fault $name: stopped without its $word FAIL line (see $log)"
        bad=1
    fi
}

expect_fail hold_slack HOLD_TABLE make hold-table LEVEL=dedup_port LIMITS=$cases/hold_slack_unmet.toml
expect_fail hold_buffer_budget HOLD_TABLE make hold-table LEVEL=dedup_port LIMITS=$cases/hold_buffer_budget_unmet.toml
expect_fail clock_skew CLOCK_REPORT make clock-report LEVEL=dedup_port LIMITS=$cases/clock_skew_unmet.toml
expect_fail cell_limits CELL_REPORT make cell-report LEVEL=dedup_top LIMITS=$cases/cell_limits_unmet.toml
expect_fail port_buffer_distance PORT_BUFFERS make port-buffers LIMITS=$cases/port_buffer_distance_unmet.toml
expect_fail flat_skew FLAT_TIMING make flat-timing LIMITS=$cases/flat_skew_unmet.toml
expect_fail handoff_budget HANDOFF_TABLE make handoff-table HANDOFF_LEVELS=dedup_port \
    HANDOFF_TABLE=$log_dir/hold_handoff.rst LIMITS=$cases/handoff_budget_unmet.toml

if [ "$bad" -eq 0 ]; then
    echo "OWN_CHECK_FAULTS PASS"
else
    echo "OWN_CHECK_FAULTS FAIL"
fi
exit "$bad"
