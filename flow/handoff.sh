#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off folder, its manifest and its check
# ============================================================================

set -uo pipefail

PROJECT=$(cd "$(dirname "$0")/.." && pwd)
MODE=${1:-}

for variable in HANDOFF_DIR HANDOFF_WORK HANDOFF_COMMIT HANDOFF_BUDGETS LANE_RESULTS TOP_RESULTS \
                LANE_FLOW TOP_FLOW FLAT_WORK; do
    if [ -z "${!variable:-}" ]; then
        echo "handoff: $variable is not set" >&2
        exit 2
    fi
done

declare -A FINAL_DB=([bpe_lane]=$LANE_RESULTS/6_final.odb [bpe_top]=$TOP_RESULTS/6_final.odb)

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# One line a file: its place in the folder, how it was made, where from,
# and the level whose final database it belongs to. A view was written by
# a session of the hand-off, a flow file by the flow's final stage, a
# repository file is a source of the checkout, and flat timing read the
# final netlists and parasitics of both levels.
entries() {
    local level results flow corner mode
    for level in bpe_lane bpe_top; do
        if [ $level = bpe_lane ]; then
            results=$LANE_RESULTS flow=$LANE_FLOW
        else
            results=$TOP_RESULTS flow=$TOP_FLOW
        fi
        echo "$level/$level.gds flow $results/6_final.gds $level"
        echo "$level/$level.lef view $HANDOFF_WORK/${level#bpe_}_abstract/$level.lef $level"
        for corner in slow typical fast; do
            echo "$level/${level}_$corner.lib view $HANDOFF_WORK/${level#bpe_}_views/${level}_$corner.lib $level"
        done
        echo "$level/$level.v flow $results/6_final.v $level"
        echo "$level/$level.spef flow $results/6_final.spef $level"
        echo "$level/func.sdc repository $flow/func.sdc -"
        echo "$level/shift.sdc repository $flow/shift.sdc -"
        if [ $level = bpe_lane ]; then
            echo "$level/budgets.rst repository $HANDOFF_BUDGETS -"
        fi
    done
    for corner in slow typical fast; do
        for mode in func shift; do
            echo "flat/${corner}_$mode.rpt flat $FLAT_WORK/${corner}_$mode.rpt bpe_top,bpe_lane"
        done
    done
    echo "flat/summary.txt flat $FLAT_WORK/summary.txt bpe_top,bpe_lane"
}

checksum() {
    sha256sum "$1" | cut -d' ' -f1
}

# The final databases of the levels named, as level:first 12 digits of
# checksum, from the checksums taken once in FINAL_SUM
declare -A FINAL_SUM
databases() {
    local level words=()
    for level in ${1//,/ }; do
        words+=("$level:${FINAL_SUM[$level]:0:12}")
    done
    (IFS=,; echo "${words[*]}")
}

# ============================================================================
# Collect
# ============================================================================

# The folder is written anew. A view carries the commit and database of
# its session's record, after the record's other inputs (parasitics, lane
# models) are seen unchanged. A missing file is listed as missing.
collect() {
    local status=0 level
    for level in bpe_lane bpe_top; do
        if [ ! -s "${FINAL_DB[$level]}" ]; then
            echo "handoff: FAIL no final database ${FINAL_DB[$level]}"
            return 1
        fi
        FINAL_SUM[$level]=$(checksum "${FINAL_DB[$level]}")
    done

    rm -rf "$HANDOFF_DIR/bpe_lane" "$HANDOFF_DIR/bpe_top" "$HANDOFF_DIR/flat" "$HANDOFF_DIR/manifest.txt"
    mkdir -p "$HANDOFF_DIR/bpe_lane" "$HANDOFF_DIR/bpe_top" "$HANDOFF_DIR/flat"

    local manifest=$HANDOFF_DIR/manifest.txt
    {
        echo "Orthoclase-BPE hand-off"
        echo
        echo "commit      $HANDOFF_COMMIT"
        for level in bpe_lane bpe_top; do
            echo "database    $level ${FINAL_SUM[$level]} $(realpath "${FINAL_DB[$level]}")"
        done
        echo "parasitics  The kit has one set of extraction rules, so each level's SPEF serves every corner (slow, typical, fast)."
        echo
        printf "%-30s %10s  %-64s  %-20s %s\n" file bytes sha256 commit database
    } > "$manifest"

    local file kind source databases_of commit database record
    while read -r file kind source databases_of; do
        if [ ! -f "$source" ]; then
            echo "handoff: $file: no $source"
            printf "%-30s %10s  %-64s  %-20s %s\n" "$file" missing - - - >> "$manifest"
            continue
        fi
        cp --preserve=timestamps "$source" "$HANDOFF_DIR/$file"

        commit=$HANDOFF_COMMIT
        database=-
        case $kind in
            view)
                record=$(dirname "$source")/record.txt
                commit=-
                if [ ! -s "$record" ]; then
                    echo "handoff: FAIL $file: its session left no record $record"
                    status=1
                else
                    commit=$(sed -n 's/^commit //p' "$record")
                    database=$databases_of:$(sed -n 2p "$record" | cut -c1-12)
                fi
                if [ -s "$record" ] && [ -n "$(tail -n +3 "$record")" ] \
                        && ! tail -n +3 "$record" | sha256sum --check --quiet > /dev/null 2>&1; then
                    echo "handoff: FAIL $file: an input of its session changed since it ran ($record)"
                    status=1
                fi
                ;;
            flow | flat)
                database=$(databases "$databases_of")
                ;;
            repository)
                commit=$(git -C "$PROJECT" rev-parse --short=12 HEAD)
                if ! git -C "$PROJECT" ls-files --error-unmatch "$source" > /dev/null 2>&1 \
                        || ! git -C "$PROJECT" diff --quiet HEAD -- "$source"; then
                    commit=$commit-modified
                fi
                ;;
        esac
        printf "%-30s %10s  %-64s  %-20s %s\n" "$file" "$(stat -c %s "$HANDOFF_DIR/$file")" \
            "$(checksum "$HANDOFF_DIR/$file")" "${commit:--}" "$database" >> "$manifest"
    done < <(entries)

    echo "handoff: $manifest written"
    return $status
}

# ============================================================================
# Check
# ============================================================================

FAILURES=0

failure() {
    echo "handoff: FAIL $*"
    FAILURES=$((FAILURES + 1))
}

# Whether a file holds what its kind of view must hold
complete() {
    local file=$1 level=$2
    case $file in
        *.gds) [ "$(head -c 4 "$file" | od -An -tx1 | tr -d ' \n')" = 00060002 ] ;;
        *.lef) grep -q "^MACRO $level\$" "$file" && grep -q "^END LIBRARY" "$file" ;;
        *.lib) grep -q "^ *cell *( *\"\?$level\"\? *)" "$file" && [ "$(grep -v '^\s*$' "$file" | tail -n 1)" = "}" ] ;;
        *.v)   grep -q "^module $level" "$file" && grep -q "^endmodule" "$file" ;;
        *.spef) head -n 1 "$file" | grep -q '^\*SPEF' && grep -q '^\*D_NET' "$file" ;;
        *.sdc) grep -q "^create_clock" "$file" ;;
        *) true ;;
    esac
}

check() {
    local manifest=$HANDOFF_DIR/manifest.txt level
    if [ ! -s "$manifest" ]; then
        failure "manifest.txt: missing or empty"
        return
    fi

    declare -A final
    for level in bpe_lane bpe_top; do
        if [ ! -s "${FINAL_DB[$level]}" ]; then
            failure "$level: no final database ${FINAL_DB[$level]}"
            continue
        fi
        final[$level]=$(checksum "${FINAL_DB[$level]}")
        local listed
        listed=$(awk -v level=$level '$1 == "database" && $2 == level { print $3 }' "$manifest")
        if [ "$listed" != "${final[$level]}" ]; then
            failure "manifest.txt: $level database ${listed:0:12} is not the final one ${final[$level]:0:12}"
        fi
    done

    declare -A row_bytes row_sum row_database
    local file bytes sum commit database
    while read -r file bytes sum commit database; do
        row_bytes[$file]=$bytes
        row_sum[$file]=$sum
        row_database[$file]=$database
    done < <(awk 'rows { print } $1 == "file" && $2 == "bytes" { rows = 1 }' "$manifest")

    local kind source databases_of path
    while read -r file kind source databases_of; do
        path=$HANDOFF_DIR/$file
        if [ -z "${row_bytes[$file]:-}" ]; then
            failure "$file: not in the manifest"
            continue
        fi
        if [ "${row_bytes[$file]}" = missing ] || [ ! -e "$path" ]; then
            failure "$file: missing"
            continue
        fi
        if [ ! -s "$path" ]; then
            failure "$file: empty"
            continue
        fi
        sum=$(checksum "$path")
        if [ "$(stat -c %s "$path")" != "${row_bytes[$file]}" ] || [ "$sum" != "${row_sum[$file]}" ]; then
            failure "$file: differs from its manifest row"
        fi
        level=${file%%/*}
        if ! complete "$path" "$level"; then
            failure "$file: not a complete ${file##*.} view of $level"
        fi

        # Database of each view and flow file
        if [ "$kind" != repository ] && [[ ${row_database[$file]} != *:* ]]; then
            failure "$file: no database recorded"
        elif [ "$kind" != repository ]; then
            local entry written
            for entry in ${row_database[$file]//,/ }; do
                level=${entry%%:*}
                written=${entry#*:}
                if [ -n "${final[$level]:-}" ] && [ "$written" != "${final[$level]:0:12}" ]; then
                    failure "$file: written from $level database $written, not the final one ${final[$level]:0:12}"
                fi
            done
        fi

        # The copy against its source, and a flow file against the final
        # database that its stage wrote first
        if [ "$kind" != view ]; then
            if [ ! -f "$source" ]; then
                failure "$file: its source $source is gone"
            elif [ "$(checksum "$source")" != "$sum" ]; then
                failure "$file: differs from the ${kind} file $source"
            fi
        fi
        if [ "$kind" = flow ] && [ -f "$source" ] && [ "$source" -ot "${FINAL_DB[$databases_of]}" ]; then
            failure "$file: $source is older than the final database"
        fi
    done < <(entries)

    # The lane's abstract against the one that the top was built with
    local built=$LANE_RESULTS/bpe_lane.lef
    if [ ! -f "$built" ]; then
        failure "bpe_lane/bpe_lane.lef: no flow abstract $built to compare"
    elif [ -f "$HANDOFF_DIR/bpe_lane/bpe_lane.lef" ] \
            && ! cmp -s <(sed '/^  OBS/,$d' "$built") <(sed '/^  OBS/,$d' "$HANDOFF_DIR/bpe_lane/bpe_lane.lef"); then
        failure "bpe_lane/bpe_lane.lef: size or pins differ from $built, which the top was built with"
    fi

    # The top's GDS merges the lane's, so it must be streamed after it.
    if [ "$TOP_RESULTS/6_final.gds" -ot "$LANE_RESULTS/6_final.gds" ]; then
        failure "bpe_top/bpe_top.gds: streamed before the lane's GDS was last written, so it may hold an older lane"
    fi

    # Flat timing of the final netlists with extracted parasitics and the
    # clock tree, run after they were written
    local summary=$HANDOFF_DIR/flat/summary.txt
    if [ -s "$summary" ]; then
        for level in bpe_lane bpe_top; do
            local results=$LANE_RESULTS name=lane
            [ $level = bpe_top ] && results=$TOP_RESULTS name=top
            local netlist
            netlist=$(sed -n "s/^$name netlist *//p" "$summary")
            if [ -z "$netlist" ] || [ "$(realpath -m "$netlist")" != "$(realpath -m "$results/6_final.v")" ]; then
                failure "flat/summary.txt: $name netlist ${netlist:-not named} is not $results/6_final.v"
            fi
            local input
            for input in "$results/6_final.v" "$results/6_final.spef"; do
                if [ -f "$FLAT_WORK/summary.txt" ] && [ "$FLAT_WORK/summary.txt" -ot "$input" ]; then
                    failure "flat/summary.txt: flat timing ran before $input was written"
                fi
            done
        done
        local setting
        for setting in "parasitics extracted" "clocks propagated"; do
            if ! grep -q "^${setting% *} *${setting#* }\$" "$summary"; then
                failure "flat/summary.txt: $(grep "^${setting% *} " "$summary" | tr -s ' '), not ${setting#* }"
            fi
        done
    fi

    if [ $FAILURES -ne 0 ]; then
        echo "handoff: FAIL, $FAILURES problem$([ $FAILURES = 1 ] || echo s) in $HANDOFF_DIR"
        return 1
    fi
    echo "handoff: PASS, $(entries | wc -l) files in $HANDOFF_DIR"
}

# ============================================================================
# Fault cases
# ============================================================================

# A damaged copy of the folder, its files linked to the hand-off's. A file
# to be damaged is replaced, never written through its link.
copy_folder() {
    local copy=$FAULT/$1
    mkdir -p "$copy"
    cp -al "$HANDOFF_DIR/bpe_lane" "$HANDOFF_DIR/bpe_top" "$HANDOFF_DIR/flat" "$copy/"
    cp "$HANDOFF_DIR/manifest.txt" "$copy/"
}

replace() {
    local path=$1 text
    text=$(mktemp "$path.XXXXXX")
    cat > "$text"
    rm -f "$path"
    mv "$text" "$path"
}

# The manifest row of a damaged file, written again for its new content
relist() {
    local copy=$1 file=$2 manifest=$1/manifest.txt
    awk -v file="$file" -v bytes="$(stat -c %s "$copy/$file")" -v sum="$(checksum "$copy/$file")" \
        '$1 == file { printf "%-30s %10s  %-64s  %-20s %s\n", $1, bytes, sum, $4, $5; next } { print }' \
        "$manifest" | replace "$manifest"
}

fault() {
    FAULT=$HANDOFF_WORK/fault
    rm -rf "$FAULT"
    mkdir -p "$FAULT"
    if [ ! -s "$HANDOFF_DIR/manifest.txt" ]; then
        echo "handoff-fault: no hand-off folder in $HANDOFF_DIR"
        return 1
    fi

    copy_folder good
    HANDOFF_DIR=$FAULT/good "$0" check > "$FAULT/good.log" 2>&1

    copy_folder empty_liberty
    : | replace "$FAULT/empty_liberty/bpe_lane/bpe_lane_fast.lib"

    copy_folder cut_liberty
    head -n 200 "$HANDOFF_DIR/bpe_top/bpe_top_fast.lib" | replace "$FAULT/cut_liberty/bpe_top/bpe_top_fast.lib"
    relist "$FAULT/cut_liberty" bpe_top/bpe_top_fast.lib

    copy_folder other_database
    local other
    other=bpe_top:$(checksum "$TOP_RESULTS/5_route.odb" | cut -c1-12)
    awk -v other="$other" '$1 == "bpe_top/bpe_top_slow.lib" { $5 = other } { print }' \
        "$FAULT/other_database/manifest.txt" | replace "$FAULT/other_database/manifest.txt"

    copy_folder old_netlist
    head -n 1000 "$HANDOFF_DIR/bpe_lane/bpe_lane.v" | replace "$FAULT/old_netlist/bpe_lane/bpe_lane.v"
    echo endmodule >> "$FAULT/old_netlist/bpe_lane/bpe_lane.v"
    relist "$FAULT/old_netlist" bpe_lane/bpe_lane.v

    copy_folder ideal_clocks
    sed 's/^clocks .*/clocks        ideal (development run)/' "$HANDOFF_DIR/flat/summary.txt" \
        | replace "$FAULT/ideal_clocks/flat/summary.txt"
    relist "$FAULT/ideal_clocks" flat/summary.txt

    local missed=0 total=0 name expected log
    while read -r name expected; do
        total=$((total + 1))
        log=$FAULT/$name.log
        if HANDOFF_DIR=$FAULT/$name "$0" check > "$log" 2>&1; then
            echo "handoff-fault: $name MISSED, the check passed, see $log"
            missed=$((missed + 1))
        elif ! grep -q "^handoff: FAIL $expected" "$log"; then
            echo "handoff-fault: $name MISSED, the check failed without '$expected', see $log"
            missed=$((missed + 1))
        elif grep -q "^handoff: FAIL $expected" "$FAULT/good.log"; then
            echo "handoff-fault: $name MISSED, the undamaged folder fails with '$expected' too"
            missed=$((missed + 1))
        else
            echo "handoff-fault: $name caught: $(grep -m 1 "^handoff: FAIL $expected" "$log" | sed 's/^handoff: FAIL //')"
        fi
    done <<EOF
empty_liberty  bpe_lane/bpe_lane_fast.lib: empty
cut_liberty    bpe_top/bpe_top_fast.lib: not a complete lib view
other_database bpe_top/bpe_top_slow.lib: written from bpe_top database
old_netlist    bpe_lane/bpe_lane.v: differs from the flow file
ideal_clocks   flat/summary.txt: clocks ideal
EOF

    if [ $missed -ne 0 ]; then
        echo "handoff-fault: FAIL, $missed of $total damaged folders not caught"
        return 1
    fi
    echo "handoff-fault: PASS, $total of $total damaged folders caught"
}

case $MODE in
    collect) collect ;;
    check)   check ;;
    fault)   fault ;;
    *)       echo "handoff: unknown mode '$MODE'" >&2; exit 2 ;;
esac
