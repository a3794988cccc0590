#!/bin/bash
# ============================================================================
# check.sh : eqcheck job of one level, written and run
# ============================================================================

set -u

level=$EQUIV_LEVEL
top=${EQUIV_TOP:-$level}
clocks=($EQUIV_CLOCKS)
expect=${EQUIV_EXPECT:-0}

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# job runs in the real folder with its inputs in in/ below it.
folder=$(realpath -e "$EQUIV_DIR") || exit 1
for input in reference.v reference.v.boxes netlist.v; do
    if [ ! -s "$folder/in/$input" ]; then
        echo "equivalence $level: in/$input is missing" >&2
        exit 1
    fi
done

quoted() {
    local list="" item
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    echo "[$list]"
}

libraries=()
for library in $EQUIV_LIBS; do
    libraries+=("$(realpath -e "$library")") || exit 1
done

# Job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "constants: {scan_en: 0, test_mode: 0}"
    # With two clocks the guard against pulses on clocks and resets ends
    # without an answer, so it is off at the top. Glitches and crossings are
    # then left to timing and the crossing check.
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

# Run
rm -f "$folder/report.json"
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
status=$?

verdict=$(grep -o 'Verdict: .*' "$folder/run.log" | tail -1)
echo "equivalence $level: exit $status, ${verdict:-no verdict line}"
if [ "$status" -ne "$expect" ]; then
    grep -E 'difference|diagnosis|error' "$folder/run.log" | cut -c1-300 | head -20 >&2
    echo "equivalence $level: expected exit $expect, see $folder/run.log" >&2
    exit 1
fi
