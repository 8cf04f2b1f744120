#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of the placed lane and top
# ============================================================================

set -euo pipefail

PROJECT=$(cd "$(dirname "$0")/../.." && pwd)
SCRIPTS=$PROJECT/tests/scan
WORK=${SCAN_WORK:-$PROJECT/build/checks/scan}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=4
MARGIN=100
CYCLES=$((400 + 2 * MARGIN))

LANE_DB=${LANE_DB:-$PROJECT/build/bpe_lane/results/asap7/bpe_lane/base/3_place.odb}
TOP_DB=${TOP_DB:-$PROJECT/build/bpe_top/results/asap7/bpe_top/base/3_place.odb}
LIBERTY_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
MODELS=("$PROJECT"/tb/models/*.v)

fail() {
    echo "scan-sim: FAIL $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad verilator python3 timeout sha256sum; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

shopt -s nullglob
LIBERTY=("$LIBERTY_DIR"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib*)
shopt -u nullglob
[ ${#LIBERTY[@]} -eq 15 ] || fail "found ${#LIBERTY[@]} of 15 slow-corner Liberty files in $LIBERTY_DIR"

mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

write_netlist() {
    local database=$1 netlist=$2
    [ -f "$database" ] || fail "no placed database $database"
    SCAN_DB=$database SCAN_NETLIST=$netlist \
        timeout 600 openroad -no_init -no_splash -threads $THREADS -exit "$SCRIPTS/netlist.tcl" \
        > "$netlist.log" 2>&1 || fail "openroad could not write $netlist, see $netlist.log"
    [ -s "$netlist" ] || fail "$netlist is empty"
}

# The Verilator build is kept while its inputs are unchanged.
simulate() {
    local name=$1 define=$2
    shift 2
    local build=$WORK/obj_$name
    local stamp
    stamp=$(cat "$SCRIPTS/scan_tb.sv" "$@" | sha256sum | cut -d' ' -f1)
    if [ ! -x "$build/Vscan_tb" ] || [ "$(cat "$build/inputs.sha256" 2>/dev/null)" != "$stamp" ]; then
        rm -rf "$build"
        echo "scan-sim: building $name"
        timeout 1500 verilator --binary --timing -j $THREADS -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique $define --top-module scan_tb -Mdir "$build" \
            "$SCRIPTS/scan_tb.sv" "$@" > "$WORK/$name.verilator.log" 2>&1 \
            || fail "Verilator could not build $name, see $WORK/$name.verilator.log"
        echo "$stamp" > "$build/inputs.sha256"
    fi
    timeout 600 "$build/Vscan_tb" +cycles=$CYCLES +record="$WORK/$name.record" \
        > "$WORK/$name.sim.log" 2>&1 || fail "simulation of $name did not finish, see $WORK/$name.sim.log"
}

# Lane chains, traced and shifted
check_lane() {
    local name=$1 netlist=$2
    python3 "$SCRIPTS/cell_models.py" --liberty "${LIBERTY[@]}" --netlist "$netlist" \
        --provided "${MODELS[@]}" --verilog "$WORK/$name.cells.v" --pins "$WORK/$name.pins.json" \
        || fail "no cell models for $name"
    python3 "$SCRIPTS/chains.py" trace --netlist "$netlist" --module bpe_lane \
        --pins "$WORK/$name.pins.json" --clocks 0-19:clk_core --output "$WORK/$name.json" \
        || fail "chains of $name could not be traced"
    simulate "$name" "" "$netlist" "$WORK/$name.cells.v" "${MODELS[@]}"
    python3 "$SCRIPTS/chains.py" compare --trace "$WORK/$name.json" --record "$WORK/$name.record" \
        --margin $MARGIN | tee "$WORK/$name.report"
}

# Top chains, with the lane netlist in all four instances
check_top() {
    local name=$1 netlist=$2 lane_netlist=$3 lane_trace=$4
    python3 "$SCRIPTS/cell_models.py" --liberty "${LIBERTY[@]}" --netlist "$netlist" "$lane_netlist" \
        --provided "${MODELS[@]}" --verilog "$WORK/$name.cells.v" --pins "$WORK/$name.pins.json" \
        || fail "no cell models for $name"
    python3 "$SCRIPTS/chains.py" trace --netlist "$netlist" --module bpe_top \
        --pins "$WORK/$name.pins.json" --macro "$lane_trace" \
        --clocks 0-107:clk_core,108:clk_reg --through u_lane0,u_lane1,u_lane2,u_lane3 \
        --output "$WORK/$name.json" || fail "chains of $name could not be traced"
    simulate "$name" -DSCAN_TOP "$netlist" "$lane_netlist" "$WORK/$name.cells.v" "${MODELS[@]}"
    python3 "$SCRIPTS/chains.py" compare --trace "$WORK/$name.json" --record "$WORK/$name.record" \
        --margin $MARGIN | tee "$WORK/$name.report"
}

# ----------------------------------------------------------------------------
# Normal run
# ----------------------------------------------------------------------------

if [ "${1:-check}" = check ]; then
    write_netlist "$LANE_DB" "$WORK/lane.v"
    lane_status=0
    check_lane lane "$WORK/lane.v" || lane_status=$?

    write_netlist "$TOP_DB" "$WORK/top.v"
    top_status=0
    check_top top "$WORK/top.v" "$WORK/lane.v" "$WORK/lane.json" || top_status=$?

    [ $lane_status -eq 0 ] || fail "bpe_lane chains, see $WORK/lane.report"
    [ $top_status -eq 0 ] || fail "bpe_top chains, see $WORK/top.report"
    echo "scan-sim: PASS, every chain of bpe_lane and bpe_top returned its stream"
    exit 0
fi

# ----------------------------------------------------------------------------
# Broken chains, each of which must fail
# ----------------------------------------------------------------------------

# An open scan input shows in the trace and in simulation. A scan enable
# tied low shows only in simulation.
[ "$1" = fault ] || fail "unknown mode $1"
write_netlist "$LANE_DB" "$WORK/lane.v"
python3 "$SCRIPTS/cell_models.py" --liberty "${LIBERTY[@]}" --netlist "$WORK/lane.v" \
    --provided "${MODELS[@]}" --verilog "$WORK/lane.cells.v" --pins "$WORK/lane.pins.json" \
    || fail "no cell models for the lane"
python3 "$SCRIPTS/chains.py" trace --netlist "$WORK/lane.v" --module bpe_lane \
    --pins "$WORK/lane.pins.json" --clocks 0-19:clk_core --output "$WORK/lane.json" \
    || fail "chains of the lane could not be traced"

for fault in open-scan-input:7 scan-enable-low:12; do
    kind=${fault%%:*}
    chain=${fault##*:}
    name=lane_$kind
    python3 "$SCRIPTS/break_chain.py" --netlist "$WORK/lane.v" --trace "$WORK/lane.json" \
        --chain "$chain" --fault "$kind" --output "$WORK/$name.v" || fail "could not break chain $chain"
    status=0
    check_lane "$name" "$WORK/$name.v" > /dev/null || status=$?
    [ $status -eq 1 ] || fail "the check of $name ended with status $status instead of a chain failure"
    grep -E "^ +[0-9]+ +.* FAIL " "$WORK/$name.report" || true
    failed=$(grep -cE "^ +[0-9]+ +.* FAIL " "$WORK/$name.report" || true)
    grep -qE "^ +$chain +.* FAIL " "$WORK/$name.report" || fail "$name: chain $chain was not flagged"
    [ "$failed" -eq 1 ] || fail "$name: $failed chains flagged instead of chain $chain alone"
    echo "scan-sim-fault: $kind on chain $chain caught"
done
echo "scan-sim-fault: PASS, both broken chains were caught"
