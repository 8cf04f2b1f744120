#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of bpe_top and bpe_lane
# ============================================================================

set -euo pipefail

PROJECT=$(cd "$(dirname "$0")/../.." && pwd)
SCRIPTS=$PROJECT/tests/fourstate
WORK=${FOURSTATE_WORK:-$PROJECT/build/checks/fourstate}
RTL=${FOURSTATE_RTL:-$PROJECT/rtl}
MODELS=("$PROJECT"/tb/models/*.v)

fail() {
    echo "fourstate: FAIL $*" >&2
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$WORK"
echo "fourstate: $(iverilog -V 2>&1 | head -1)"

# ----------------------------------------------------------------------------
# One level on one RTL folder
# ----------------------------------------------------------------------------

# Icarus cannot narrow the sensitivity of an always_* process to a constant
# select and takes the whole vector instead, which changes no result. Every
# other "sorry" is a construct it does not model and fails the run.
simulate() {
    local name=$1 bench=$2 rtl=$3 level=$4
    shift 4
    local sources=()
    for file in "$@"; do
        [ -f "$rtl/$file" ] || fail "$rtl/$file is missing"
        sources+=("$rtl/$file")
    done

    if ! timeout 600 iverilog -g2012 -o "$WORK/$name.vvp" -s "$bench" "$SCRIPTS/$bench.sv" \
            "${sources[@]}" "${MODELS[@]}" > "$WORK/$name.compile.log" 2>&1; then
        grep -E "sorry:|error:" "$WORK/$name.compile.log" | grep -v "constant selects" | sort -u | head -20
        echo "fourstate: FAIL iverilog could not compile $name, see $WORK/$name.compile.log"
        return 1
    fi
    if grep -vE "sorry: constant selects in always_\* processes are not (fully|currently) supported" \
            "$WORK/$name.compile.log" | grep -E "sorry:|error:"; then
        echo "fourstate: FAIL iverilog reported an unsupported construct in $name"
        return 1
    fi

    local status=0
    timeout 600 vvp -n "$WORK/$name.vvp" > "$WORK/$name.log" 2>&1 || status=$?
    [ $status -ne 124 ] || fail "$name timed out"
    grep -E "^(FAIL|fourstate:|top_reset_tb:|lane_reset_tb:)|ERROR|Error|Assertion|assert" \
        "$WORK/$name.log" || true
    [ $status -eq 0 ] || return 1
    [ "$(grep -c "^fourstate: $level PASS$" "$WORK/$name.log")" -eq 1 ] || return 1
    ! grep -qE "^FAIL|ERROR|Error|Assertion|assert" "$WORK/$name.log" || return 1
    return 0
}

LANE_FILES=(bpe_lane.sv lane_boxes.sv lane_pairs.sv lane_query.sv lane_sort.sv
            bpe_sram_256x32.sv bpe_sram_256x128.sv bpe_clock_gate.sv bpe_sync.sv)

top_files() {
    (cd "$1" && ls *.sv)
}

# ----------------------------------------------------------------------------
# Normal run
# ----------------------------------------------------------------------------

if [ "${1:-check}" = check ]; then
    top_status=0
    mapfile -t files < <(top_files "$RTL")
    simulate top top_reset_tb "$RTL" bpe_top "${files[@]}" || top_status=1
    lane_status=0
    simulate lane lane_reset_tb "$RTL" bpe_lane "${LANE_FILES[@]}" || lane_status=1
    [ $top_status -eq 0 ] || fail "bpe_top, see $WORK/top.compile.log and $WORK/top.log"
    [ $lane_status -eq 0 ] || fail "bpe_lane, see $WORK/lane.compile.log and $WORK/lane.log"
    echo "fourstate: PASS, no control output of bpe_top or bpe_lane was unknown after reset"
    exit 0
fi

# ----------------------------------------------------------------------------
# One reset removed at each level, each of which must fail
# ----------------------------------------------------------------------------

[ "$1" = fault ] || fail "unknown mode $1"

python3 "$SCRIPTS/remove_reset.py" --rtl "$RTL" --file top_pairs.sv --register pair_valid \
    --output "$WORK/fault_top/rtl" || fail "could not remove the reset of pair_valid"
mapfile -t files < <(top_files "$WORK/fault_top/rtl")
if simulate fault_top top_reset_tb "$WORK/fault_top/rtl" bpe_top "${files[@]}"; then
    fail "bpe_top passed without the reset of pair_valid"
fi
grep -q "^FAIL pair_valid unknown" "$WORK/fault_top.log" || fail "bpe_top failed, but not on pair_valid"

python3 "$SCRIPTS/remove_reset.py" --rtl "$RTL" --file lane_pairs.sv --register pair_done \
    --output "$WORK/fault_lane/rtl" || fail "could not remove the reset of pair_done"
if simulate fault_lane lane_reset_tb "$WORK/fault_lane/rtl" bpe_lane "${LANE_FILES[@]}"; then
    fail "bpe_lane passed without the reset of pair_done"
fi
grep -q "^FAIL pair_done unknown" "$WORK/fault_lane.log" || fail "bpe_lane failed, but not on pair_done"

echo "fourstate-fault: PASS, both removed resets were caught"
