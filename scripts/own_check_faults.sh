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
expect_fail partition_clocks PARTITION_CLOCKS make partition-clocks LIMITS=$cases/partition_clocks_unmet.toml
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

# PARTITION CLOCK REFERENCE
# Release 1.1's table with the core clock of u_port3 at SS 25 ps earlier, and without the row of u_port0 at TT.
table=runs/r13_partition_clocks.txt
awk '$1 == "u_port3" && $2 == "ss" { $4 -= 25; $6 -= 25; $4 = sprintf("%.2f", $4); $6 = sprintf("%.2f", $6) } 1' \
    "$table" >"$log_dir/partition_clocks_tightened.txt"
expect_input_fail partition_clocks_tightened PARTITION_CLOCKS '^u_port3 SS core_clk: .*, FAIL$' \
    make partition-clocks PARTITION_CLOCK_TABLE="$log_dir/partition_clocks_tightened.txt"
awk '!($1 == "u_port0" && $2 == "tt")' "$table" >"$log_dir/partition_clocks_short.txt"
expect_input_fail partition_clocks_short PARTITION_CLOCKS '^u_port0 TT: no reference row' \
    make partition-clocks PARTITION_CLOCK_TABLE="$log_dir/partition_clocks_short.txt"

# SCAN CHAINS
# Netlists with spare cells added, where one functional flop is taken off its chain or a spare flop's SE is on a
# functional net. The chains still trace and the shift would pass, so the walk must stop the run and name the flop.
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
# Each edit of tests/cases/spares goes into a copy of a spares database, never into the database itself, and the
# spare report must fail on the copy with the message that names the fault. SPARE_DB and ISLAND_TABLE name the
# database and its island table, SPARE_LEVEL their level.
spare_level=${SPARE_LEVEL:-dedup_port}
spare_db=${SPARE_DB:-$layouts/spares/$spare_level/6_final.odb}
island_table=${ISLAND_TABLE:-$(dirname "$spare_db")/reports/spares_islands.txt}

# A case may name another database, and further make variables for the report after it.
spare_fault() {
    local edit=$1 message=$2 database=${3:-$spare_db}
    shift 2
    [ $# -eq 0 ] || shift
    wanted "spare_$edit" || return 0
    local folder=$log_dir/spare_$edit
    if [ ! -f "$database" ]; then
        echo "fault spare_$edit: missing $database"
        bad=1
        return 0
    fi
    rm -rf "$folder"
    if ! make spare-fault-copy SPARE_DB="$database" SPARE_EDIT=$edit SPARE_COPY="$folder/6_final.odb" \
            >"$log_dir/spare_${edit}_copy.log" 2>&1; then
        echo "fault spare_$edit: the edit did not apply (see $log_dir/spare_${edit}_copy.log)"
        bad=1
        return 0
    fi
    expect_input_fail "spare_$edit" SPARE_REPORT "$message" make spare-report LEVEL=$spare_level \
        SPARE_DIR="$folder" SPARE_DB="$folder/6_final.odb" ISLAND_TABLE="$island_table" "$@"
}

spare_fault island_removed '^island i[0-9]+: missing'
spare_fault output_connected '^spare outputs connected: [1-9]'
spare_fault input_floating '^spare inputs floating: [1-9]'

# The metal-only change's database, read with release 1.3's island table and the change's list. METAL_DB names
# another database of the change.
metal_db=${METAL_DB:-$layouts/metal/$spare_level/6_final.odb}
spare_fault used_input_floating '^spare inputs floating, spares in use: [1-9]' "$metal_db" \
    SPARE_LIST=eco/saturating_counters/$spare_level.list

# SIGN-OFF SLACK
# Release 1.2's table with the partition's FF hold raised by 10 ps: the spare layout then reads 10 ps below it.
if wanted signoff_slack_drop; then
    awk '$1 == "dedup_port-eco" && $2 == "hold/func/FF" { $3 += 10 } { print }' runs/r16_signoff_slack.txt \
        >"$log_dir/signoff_slack_drop.txt"
fi
expect_input_fail signoff_slack_drop SIGNOFF_SLACK '^FAIL dedup_port-spares hold/func/FF' \
    make signoff-slack SLACK_TABLE="$log_dir/signoff_slack_drop.txt"

# Release 1.4's table with the partition's FF hold raised by 10 ps: the metal partition then reads 10 ps below it,
# on a path that crosses no rewired net.
if wanted metal_slack_drop; then
    awk '$1 == "dedup_port-spares" && $2 == "hold/func/FF" { $3 += 10 } { print }' runs/r19_signoff_slack.txt \
        >"$log_dir/metal_slack_drop.txt"
fi
expect_input_fail metal_slack_drop SIGNOFF_SLACK '^FAIL dedup_port-metal hold/func/FF' \
    make signoff-slack METAL=1 SLACK_TABLE="$log_dir/metal_slack_drop.txt"

# MASK COMPARISON
# Release 1.3's GDS with one shape changed on a base layer at each level must fail, one M3 shape added must pass,
# and a top whose partition cell differs from its partition GDS must fail (make mask-diff-fault holds each case).
if wanted mask_diff; then
    if make mask-diff-fault >"$log_dir/mask_diff.log" 2>&1; then
        echo "fault mask_diff: failed as it must on SDT and Active and on the partition cell, passed on M3"
    else
        echo "fault mask_diff: a case did not end as it must (see $log_dir/mask_diff.log)"
        bad=1
    fi
fi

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
