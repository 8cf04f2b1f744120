#!/usr/bin/env bash
# ============================================================================
# clock_figures.sh : clock arrival tables of the final databases
# ============================================================================

# Usage: flow/clock_figures.sh, from the checkout. CLOCK_OUT names the
# folder that takes the logs, the figure files and clock_figures.rst
# (build/clock_figures by default). The sessions run one at a time on one
# thread, a corner and a level each.
set -euo pipefail

PROJECT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LANE_WORK=${LANE_WORK:-$PROJECT/build/bpe_lane}
TOP_WORK=${TOP_WORK:-$PROJECT/build/bpe_top}
LANE_RESULTS=${LANE_RESULTS:-$LANE_WORK/results/asap7/bpe_lane/base}
TOP_RESULTS=${TOP_RESULTS:-$TOP_WORK/results/asap7/bpe_top/base}
CLOCK_FINAL_VIEWS=${CLOCK_FINAL_VIEWS:-$LANE_WORK/views/final}
CLOCK_ROUTE_VIEWS=${CLOCK_ROUTE_VIEWS:-$LANE_WORK/views/route}
CLOCK_OUT=${CLOCK_OUT:-$PROJECT/build/clock_figures}
export CLOCK_FINAL_VIEWS CLOCK_ROUTE_VIEWS CLOCK_OUT

mkdir -p "$CLOCK_OUT"
rm -f "$CLOCK_OUT"/*.figures "$CLOCK_OUT"/*.log "$CLOCK_OUT"/clock_figures.rst

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The platform's lists for the Vt flavors in use, as the flat timing reads
# them. The SRAMs have a typical view only, which the SDC derates.
platform_libs() {
    local list=$1 libs
    libs=$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" \
             DESIGN_CONFIG="$PROJECT/flow/bpe_top/config.mk" WORK_HOME="$CLOCK_OUT/platform" \
             LANE_BUILD="$LANE_WORK" "print-$list" | sed -n "s/^$list: //p")
    if [ -z "$libs" ]; then
        echo "clock_figures: the platform gives no $list" >&2
        exit 1
    fi
    echo "$libs"
}

MACRO_LIBS=$(printf "$FLOW_HOME/platforms/asap7/lib/NLDM/%s " \
               fakeram7_256x32.lib fakeram_256x128.lib fakeram7_2048x39.lib)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

for corner in slow typical fast; do
    case $corner in
        slow)    list=WC_NLDM_LIB_FILES ;;
        typical) list=TC_NLDM_LIB_FILES ;;
        fast)    list=BC_NLDM_LIB_FILES ;;
    esac
    libs="$(platform_libs $list) $MACRO_LIBS"

    for level in bpe_lane bpe_top; do
        if [ $level = bpe_lane ]; then
            results=$LANE_RESULTS
            level_libs=$libs
        else
            results=$TOP_RESULTS
            level_libs="$libs $CLOCK_FINAL_VIEWS/bpe_lane_$corner.lib"
        fi
        echo "clock_figures: $level at $corner, log in $CLOCK_OUT/${level}_$corner.log"
        if ! CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_LIBS="$level_libs" \
             CLOCK_NETLIST=$results/6_final.v CLOCK_SPEF=$results/6_final.spef \
             CLOCK_SDC=$PROJECT/flow/$level/func.sdc \
             CLOCK_OUT=$CLOCK_OUT/${level}_$corner.figures \
             sta -no_init -no_splash -threads 1 -exit "$PROJECT/flow/clock_figures.tcl" \
               > "$CLOCK_OUT/${level}_$corner.log" 2>&1; then
            tail -n 5 "$CLOCK_OUT/${level}_$corner.log" >&2
            echo "clock_figures: $level at $corner failed" >&2
            exit 1
        fi
    done
done

tclsh "$PROJECT/flow/clock_tables.tcl"
cat "$CLOCK_OUT/clock_figures.rst"
