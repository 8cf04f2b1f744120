#!/usr/bin/env bash
# ============================================================================
# ci_step.sh : run one CI step and record its verdict
# ============================================================================

tally=$1
shift

# Summary line
if [ "$1" = "--summary" ]; then
    passed=$(grep -c ' PASS$' "$tally" 2>/dev/null)
    failed=$(grep -c ' FAIL$' "$tally" 2>/dev/null)
    cat "$tally"
    echo "${passed:-0} passed, ${failed:-0} failed"
    [ "${failed:-0}" -eq 0 ] && [ "${passed:-0}" -gt 0 ]
    exit
fi

# One step
# signoff exits 0 on PARTIAL and OPEN as well, so its last line is read too.
name=$1
shift
log=$(dirname "$tally")/$name.log
mkdir -p "$(dirname "$tally")"
echo "=== $name: $*"
"$@" >"$log" 2>&1
status=$?
tail -n 15 "$log"
if [ $status -eq 0 ] && grep -q '^SIGNOFF FAIL\|^SIGNOFF ERROR' "$log"; then
    status=1
fi
if [ $status -eq 0 ]; then
    echo "$name PASS" >>"$tally"
else
    echo "$name FAIL" >>"$tally"
fi
exit $status
