#!/bin/bash
# ============================================================================
# pending_gate.sh : judge an own check's result against signoff/pending
# ============================================================================

# Usage: pending_gate.sh KEY PATTERN STATUS LOG
# A passing check must not be listed. A failing one must be listed under
# KEY, must have run to its verdict (no ERROR line), and every FAIL item
# must match PATTERN, so that a listed miss hides no other failure.

key=$1
pattern=$2
status=$3
log=$4
pending=${PENDING_FILE:-signoff/pending}

if [ ! -s "$log" ]; then
    echo "OWN ERROR $key: no output in $log"
    exit 1
fi
listed=$(awk -v key="$key" '$1 == key' "$pending")

if [ "$status" -eq 0 ]; then
    if [ -n "$listed" ]; then
        echo "OWN FAIL $key passes but signoff/pending still lists it"
        exit 1
    fi
    echo "OWN PASS $key"
    exit 0
fi

# make's own line for a failed recipe is the expected end of a failing
# check, not an error of the check.
errors=$(grep -E 'ERROR|Error|error:' "$log" | grep -vE '^make(\[[0-9]+\])?: \*\*\* \[[^]]*\] Error [0-9]+$')
if [ -n "$errors" ]; then
    echo "$errors" | head -5
    echo "OWN FAIL $key did not run to its verdict"
    exit 1
fi
failures=$(grep -E '^[A-Z]+ (FAIL|MISS) ' "$log")
if [ -z "$failures" ]; then
    echo "OWN FAIL $key failed with no FAIL item"
    exit 1
fi
unlisted=$(echo "$failures" | grep -vE "$pattern")
if [ -n "$unlisted" ]; then
    echo "$unlisted"
    echo "OWN FAIL $key fails on items that signoff/pending does not cover"
    exit 1
fi
if [ -z "$listed" ]; then
    echo "$failures"
    echo "OWN FAIL $key fails and signoff/pending does not list it"
    exit 1
fi
echo "$failures"
echo "OWN OPEN $key (signoff/pending)"
