#!/usr/bin/env bash
# Runs each own sign-off check once on limits that no layout of this design can meet (tests/cases/own_checks)
# and passes only if every one of them ends in FAIL with a non-zero exit. A check that passes on these limits, or
# fails without its FAIL line (a crash, a missing input), makes this run fail.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/own_checks
# LAYOUT_ROOT, given to make, reaches every make call below and moves this run's own files with it. CASES names
# the cases to run, all of them when empty.
layouts=${LAYOUT_ROOT:-build}
log_dir=$layouts/own_check_faults
mkdir -p "$log_dir"
bad=0
selected=" ${CASES:-} "
ran=""

wanted() {
    if [ "$selected" = "  " ] || [[ $selected == *" $1 "* ]]; then
        ran="$ran $1"
        return 0
    fi
    return 1
}

expect_fail() {
    local name=$1 word=$2
    shift 2
    wanted "$name" || return 0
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

# Input faults: the check must fail on the input, with the message that names it.
expect_input_fail() {
    local name=$1 word=$2 message=$3
    shift 3
    wanted "$name" || return 0
    local log=$log_dir/$name.log
    if "$@" >"$log" 2>&1; then
        echo "fault $name: the check passed on a bad input"
        bad=1
    elif ! grep -q "^$word FAIL" "$log"; then
        echo "fault $name: stopped without its $word FAIL line (see $log)"
        bad=1
    elif grep -qE "$message" "$log"; then
        echo "fault $name: failed as it must ($(grep -m1 -E "$message" "$log"))"
    else
        echo "fault $name: failed, but not on the bad input (see $log)"
        bad=1
    fi
}

expect_fail hold_slack HOLD_TABLE make hold-table LEVEL=dedup_port LIMITS=$cases/hold_slack_unmet.toml
expect_fail hold_buffer_budget HOLD_TABLE make hold-table LEVEL=dedup_port LIMITS=$cases/hold_buffer_budget_unmet.toml
expect_fail hold_slack_top HOLD_TABLE make hold-table LEVEL=dedup_top LIMITS=$cases/hold_slack_unmet.toml
expect_fail clock_skew CLOCK_REPORT make clock-report LEVEL=dedup_port LIMITS=$cases/clock_skew_unmet.toml
expect_fail cell_limits CELL_REPORT make cell-report LEVEL=dedup_top LIMITS=$cases/cell_limits_unmet.toml
expect_fail port_buffer_distance PORT_BUFFERS make port-buffers LIMITS=$cases/port_buffer_distance_unmet.toml
expect_fail flat_skew FLAT_TIMING make flat-timing LIMITS=$cases/flat_skew_unmet.toml
expect_fail handoff_budget HANDOFF_TABLE make handoff-table HANDOFF_LEVELS=dedup_port \
    HANDOFF_TABLE=$log_dir/hold_handoff.rst LIMITS=$cases/handoff_budget_unmet.toml
expect_fail flat_hold_cts FLAT_TIMING make flat-timing STAGE=4_cts LIMITS=$cases/hold_slack_unmet.toml
expect_fail top_area TOP_AREA make top-area LIMITS=$cases/top_area_unmet.toml

# FLAT TIMING INPUTS
# A kit without the TT library of the sequential RVT cells.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit=$log_dir/kit_without_tt/platforms/asap7
rm -rf "$log_dir/kit_without_tt"
mkdir -p "$kit/lib/NLDM"
ln -s "$platform/lef" "$platform/setRC.tcl" "$kit/"
for library in "$platform"/lib/NLDM/*; do
    case $library in
        */asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib) ;;
        *) ln -s "$library" "$kit/lib/NLDM/" ;;
    esac
done
expect_input_fail flat_tt_library FLAT_TIMING '^missing .*SEQ_RVT_TT' \
    make flat-timing FLOW_HOME="$PWD/$log_dir/kit_without_tt"

# Partition parasitics that stop after the first 10,000 nets.
if wanted flat_unannotated; then
    port=$log_dir/port_cut_parasitics
    mkdir -p "$port"
    ln -sf "$(realpath "$layouts/dedup_port/6_final.v")" "$port/6_final.v"
    awk '/^\*D_NET/ { nets++ } nets <= 10000' "$layouts/dedup_port/6_final.spef" >"$port/6_final.spef"
    expect_input_fail flat_unannotated FLAT_TIMING 'parasitics missing in u_port0' \
        make flat-timing FLAT_PORT_DIR="$(realpath "$port")"
fi

# SCAN CHAINS
# The final netlists with their spare cells, where one functional flop is taken off its chain or a spare flop's SE
# is on a functional net. The chains still trace and the shift would pass, so the walk must stop the run and name
# the flop.
spares=tests/cases/scan/make_spare_netlist.py
if wanted scan_unchained; then
    python3 $spares "$layouts/dedup_port/6_final.v" "$log_dir/scan_unchained.v" --fault unchain \
        >"$log_dir/scan_unchained_netlist.log" 2>&1
    expect_input_fail scan_unchained SCAN '^scan_chains: dedup_port: flop .* is on no chain$' \
        make scan LEVEL=dedup_port SCAN_NETLIST="$log_dir/scan_unchained.v" SCAN_DIR="$log_dir/scan_unchained"
fi
if wanted scan_spare_enable; then
    python3 $spares "$layouts/dedup_port/6_final.v" "$log_dir/scan_spare_enable.v" --fault spare_enable \
        >"$log_dir/scan_spare_enable_netlist.log" 2>&1
    expect_input_fail scan_spare_enable SCAN 'spare flop spare_i03_sdff1 is on no chain and not tied off: SE on ' \
        make scan LEVEL=dedup_port SCAN_NETLIST="$log_dir/scan_spare_enable.v" SCAN_DIR="$log_dir/scan_spare_enable"
fi
if wanted scan_unchained_top; then
    python3 $spares "$layouts/dedup_port/6_final.v" "$log_dir/scan_spares_port.v" \
        >"$log_dir/scan_unchained_top_netlist.log" 2>&1
    python3 $spares "$layouts/dedup_top/6_final.v" "$log_dir/scan_unchained_top.v" --top dedup_top \
        --port-netlist "$log_dir/scan_spares_port.v" --fault unchain >>"$log_dir/scan_unchained_top_netlist.log" 2>&1
    expect_input_fail scan_unchained_top SCAN '^scan_chains: dedup_top: flop .* is on no chain$' \
        make scan LEVEL=dedup_top SCAN_NETLIST="$log_dir/scan_unchained_top.v" \
        SCAN_PORT_NETLIST="$log_dir/scan_spares_port.v" SCAN_DIR="$log_dir/scan_unchained_top"
fi

# SPARE CELLS
# Each edit of tests/cases/spares goes into a copy of a final database, never into the database itself, and the
# spare report must fail on the copy with the message that names the fault. SPARE_DB and ISLAND_TABLE name the
# database and its island table, SPARE_LEVEL their level.
spare_level=${SPARE_LEVEL:-dedup_port}
spare_db=${SPARE_DB:-$layouts/$spare_level/6_final.odb}
island_table=${ISLAND_TABLE:-$(dirname "$spare_db")/reports/spares_islands.txt}

spare_fault() {
    local edit=$1 message=$2
    wanted "spare_$edit" || return 0
    local folder=$log_dir/spare_$edit
    if [ ! -f "$spare_db" ]; then
        echo "fault spare_$edit: missing $spare_db"
        bad=1
        return 0
    fi
    rm -rf "$folder"
    if ! make spare-fault-copy SPARE_DB="$spare_db" SPARE_EDIT=$edit SPARE_COPY="$folder/6_final.odb" \
            >"$log_dir/spare_${edit}_copy.log" 2>&1; then
        echo "fault spare_$edit: the edit did not apply (see $log_dir/spare_${edit}_copy.log)"
        bad=1
        return 0
    fi
    expect_input_fail "spare_$edit" SPARE_REPORT "$message" make spare-report LEVEL=$spare_level \
        SPARE_DIR="$folder" SPARE_DB="$folder/6_final.odb" ISLAND_TABLE="$island_table"
}

spare_fault island_removed '^island i[0-9]+: missing'
spare_fault output_connected '^spare outputs connected: [1-9]'
spare_fault input_floating '^spare inputs floating: [1-9]'

for name in ${CASES:-}; do
    if [[ " $ran " != *" $name "* ]]; then
        echo "fault $name: no such case"
        bad=1
    fi
done

if [ "$bad" -eq 0 ]; then
    echo "OWN_CHECK_FAULTS PASS"
else
    echo "OWN_CHECK_FAULTS FAIL"
fi
exit "$bad"
