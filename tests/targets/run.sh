#!/usr/bin/env bash
# ============================================================================
# run.sh : target checks on the final databases, and on damaged copies
# ============================================================================

set -uo pipefail

PROJECT=$(cd "$(dirname "$0")/../.." && pwd)
SCRIPTS=$PROJECT/tests/targets
OUT=${TARGETS_OUT:-$PROJECT/build/targets}
LANE_RESULTS=$PROJECT/build/bpe_lane/results/asap7/bpe_lane/base
TOP_RESULTS=$PROJECT/build/bpe_top/results/asap7/bpe_top/base

export LANE_DB=${LANE_DB:-$LANE_RESULTS/6_final.odb}
export TOP_DB=${TOP_DB:-$TOP_RESULTS/6_final.odb}
export LANE_LEF=${LANE_LEF:-$LANE_RESULTS/bpe_lane.lef}
export LANE_SIGNOFF=${LANE_SIGNOFF:-$PROJECT/build/signoff/bpe_lane}
export TOP_SIGNOFF=${TOP_SIGNOFF:-$PROJECT/build/signoff/bpe_top}

OPENROAD=(timeout 1800 openroad -no_init -no_splash -threads 2 -exit)
PYTHON=(timeout 600 python3)

fail() {
    echo "targets: FAIL $*" >&2
    exit 1
}

for tool in openroad python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

# Runs a check into its log and prints its target line. A run that ends
# without one, or with a PASS line and a failing exit code, fails.
check() {
    local name=$1 log=$2
    shift 2
    local status=0
    "$@" > "$log" 2>&1 || status=$?
    local line
    line=$(grep -E "^target  " "$log" | tail -1)
    if [ -z "$line" ]; then
        line=$(printf "target  %-12s %-40s %-20s %s" "$name" "-" "-" "FAIL")
        echo "$line (no verdict, exit $status, see $log)"
        return 1
    fi
    if [ $status -ne 0 ] && [[ $line == *PASS ]]; then
        line=${line%PASS}FAIL
    fi
    echo "$line"
    [ $status -eq 0 ]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

if [ "${1:-check}" = check ]; then
    SUMMARY=$OUT/summary.txt
    LOGS=$OUT/logs
    mkdir -p "$LOGS"
    failed=0
    lines=()
    run() {
        local line
        line=$(check "$@") || failed=$((failed + 1))
        echo "$line"
        lines+=("$line")
    }

    echo "targets: lane $LANE_DB"
    echo "targets: top  $TOP_DB"
    run utilization "$LOGS/utilization.log" "${OPENROAD[@]}" "$SCRIPTS/utilization.tcl"
    run channels    "$LOGS/channels.log"    "${OPENROAD[@]}" "$SCRIPTS/channels.tcl"
    run slvt        "$LOGS/slvt.log"        "${OPENROAD[@]}" "$SCRIPTS/slvt.tcl"
    run ir_drop     "$LOGS/ir_drop.log"     "${PYTHON[@]}" "$SCRIPTS/ir_drop.py"
    run scan        "$LOGS/scan.log"        "${OPENROAD[@]}" "$SCRIPTS/scan.tcl"
    run bands       "$LOGS/bands.log"       "${OPENROAD[@]}" "$SCRIPTS/reserved_bands.tcl"

    # The four-state reset simulation is its own script with its own
    # verdict, so its line is written here.
    status=0
    FOURSTATE_WORK=$OUT/fourstate timeout 1800 bash "$PROJECT/tests/fourstate/run.sh" check \
        > "$LOGS/fourstate.log" 2>&1 || status=$?
    verdict=PASS
    if [ $status -ne 0 ] || ! grep -q "^fourstate: PASS" "$LOGS/fourstate.log"; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    line=$(printf "target  %-12s %-40s %-20s %s" fourstate "control outputs after reset" "none unknown" $verdict)
    echo "$line"
    lines+=("$line")

    {
        echo "Orthoclase-BPE targets"
        echo
        echo "lane database  $LANE_DB"
        echo "top database   $TOP_DB"
        echo "lane abstract  $LANE_LEF"
        echo "lane sign-off  $LANE_SIGNOFF"
        echo "top sign-off   $TOP_SIGNOFF"
        echo
        printf "%s\n" "${lines[@]}"
        echo
        echo "logs in $LOGS"
        if [ $failed -eq 0 ]; then echo "targets: PASS"; else echo "targets: FAIL, $failed of ${#lines[@]} targets missed or not judged"; fi
    } > "$SUMMARY"

    if [ $failed -ne 0 ]; then
        echo "targets: FAIL, $failed of ${#lines[@]} targets missed or not judged, see $SUMMARY"
        exit 1
    fi
    echo "targets: PASS, see $SUMMARY"
    exit 0
fi

# ----------------------------------------------------------------------------
# Damaged inputs, each of which must fail its check on the named item
# ----------------------------------------------------------------------------

[ "$1" = fault ] || fail "unknown mode $1"

FAULTS=$OUT/fault
rm -rf "$FAULTS"
mkdir -p "$FAULTS"
missed=0
total=0

# Runs a command that must fail, with the named item among its failures
expect_failure() {
    local name=$1 expected=$2 log=$3
    shift 3
    total=$((total + 1))
    local status=0
    "$@" > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
        echo "fault   $(printf %-18s "$name") MISSED: the check passed, see $log"
        missed=$((missed + 1))
    elif ! grep -qE "^  FAIL  $expected( |$)" "$log"; then
        echo "fault   $(printf %-18s "$name") MISSED: the check failed, but not on $expected, see $log"
        missed=$((missed + 1))
    else
        echo "fault   $(printf %-18s "$name") caught on $expected"
    fi
}

# Runs a check on a copy of one of its inputs with the named damage
damaged() {
    local name=$1 script=$2 variable=$3 expected=$4
    local source=${!variable}
    local copy=$FAULTS/$name.${source##*.}
    if ! DAMAGE=$name DAMAGE_IN=$source DAMAGE_OUT=$copy \
            "${OPENROAD[@]}" "$SCRIPTS/damage.tcl" > "$FAULTS/$name.damage.log" 2>&1 \
            || [ ! -s "$copy" ]; then
        total=$((total + 1))
        missed=$((missed + 1))
        echo "fault   $(printf %-18s "$name") NOT RUN: no damaged copy, see $FAULTS/$name.damage.log"
        return
    fi
    expect_failure "$name" "$expected" "$FAULTS/$name.log" env "$variable=$copy" "${OPENROAD[@]}" "$SCRIPTS/$script"
}

damaged utilization      utilization.tcl    LANE_DB  utilization
damaged channels         channels.tcl       TOP_DB   channel/u_lane2-u_lane3
damaged slvt             slvt.tcl           LANE_DB  lane
damaged scan_open        scan.tcl           LANE_DB  lane/chain_3
damaged scan_plain       scan.tcl           LANE_DB  lane/every_flop_scan
damaged scan_first_stage scan.tcl           LANE_DB  lane/chain_5
damaged scan_clock       scan.tcl           TOP_DB   top/chain_85
damaged scan_join        scan.tcl           TOP_DB   top/lane_chains
damaged scan_enter       scan.tcl           TOP_DB   top/chain_90
damaged bands_lane       reserved_bands.tcl LANE_DB  lane/signal_wires
damaged bands_top        reserved_bands.tcl TOP_DB   top/signal_wires
damaged bands_lef        reserved_bands.tcl LANE_LEF lef/bands_open

# IR drop on hand-made reports. The good case must pass, or the parser is
# broken and the other cases prove nothing.
CASES=$FAULTS/ir
while IFS=$'\t' read -r name expected change; do
    variables=(LANE_SIGNOFF="$CASES/$name/lane" TOP_SIGNOFF="$CASES/$name/top"
               LANE_DB="$CASES/$name/lane/database.txt" TOP_DB="$CASES/$name/top/database.txt")
    if [ "$name" = good ]; then
        total=$((total + 1))
        if env "${variables[@]}" "${PYTHON[@]}" "$SCRIPTS/ir_drop.py" > "$CASES/good.log" 2>&1; then
            echo "fault   $(printf %-18s ir_good) passed as it must"
        else
            echo "fault   $(printf %-18s ir_good) MISSED: the good case failed, see $CASES/good.log"
            missed=$((missed + 1))
        fi
        continue
    fi
    expect_failure "ir_$name" "$expected" "$CASES/$name.log" env "${variables[@]}" "${PYTHON[@]}" "$SCRIPTS/ir_drop.py"
done < <("${PYTHON[@]}" "$SCRIPTS/ir_cases.py" "$CASES" || echo "cases	-	not made")

# Four-state reset simulation with one reset removed at each level
total=$((total + 1))
if FOURSTATE_WORK=$FAULTS/fourstate timeout 1800 bash "$PROJECT/tests/fourstate/run.sh" fault \
        > "$FAULTS/fourstate.log" 2>&1; then
    echo "fault   $(printf %-18s fourstate) caught, both removed resets"
else
    echo "fault   $(printf %-18s fourstate) MISSED, see $FAULTS/fourstate.log"
    missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
    echo "targets-fault: FAIL, $missed of $total damaged inputs not caught"
    exit 1
fi
echo "targets-fault: PASS, all $total damaged inputs caught"
