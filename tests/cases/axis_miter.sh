#!/usr/bin/env bash
# ============================================================================
# axis_miter.sh : compact tile form against the home's former axis logic
# ============================================================================
#
# Usage: tests/cases/axis_miter.sh [saturate|carry]
#
# Proves over all 2^48 coordinates of one axis that tc_quad_axis, followed by
# the package's choose_window for a new quad and its tap_tiles, gives the tile and tap flags of tc_home_axis as it
# stood at commit 92c725b. A fault name builds a broken copy instead, and the
# proof must then fail: saturate folds OFFSET_BEFORE into OFFSET_OUTSIDE, and
# carry drops the carry of the expansion.

set -euo pipefail

reference_commit=92c725b
fault=${1:-}
root=$(git rev-parse --show-toplevel)
work=$root/build/axis_miter${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

git show "$reference_commit:rtl/tc_home_axis.sv" > "$work/tc_home_axis.sv"
cp rtl/tc_pkg.sv rtl/tc_quad_axis.sv "$work/"

case "$fault" in
    "")
        ;;
    saturate)
        sed -i 's/= one_above\[i\]\[m\] | one_below\[i\]\[m\];/= one_above[i][m];/' \
            "$work/tc_quad_axis.sv"
        ;;
    carry)
        sed -i "s/2'((o == 1) \& carry\[i\])/2'(o == 1)/" "$work/tc_pkg.sv"
        ;;
    *)
        echo "unknown fault: $fault" >&2
        exit 2
        ;;
esac
if [[ -n "$fault" ]] && cmp -s "$work/tc_quad_axis.sv" rtl/tc_quad_axis.sv \
    && cmp -s "$work/tc_pkg.sv" rtl/tc_pkg.sv; then
    echo "fault $fault was not planted" >&2
    exit 2
fi

# Encode, then expand as the home does
cat > "$work/axis_compact.sv" <<'EOF'
module axis_compact
  import tc_pkg::*;
(
  input  logic [47:0] coord,
  output logic [9:0]  tile_first,
  output logic [7:0]  in_first,
  output logic [7:0]  in_second
);

  logic [3:0]  pick;
  axis_t [3:0] window;
  axis_t       chosen;
  logic [3:0]  carry;

  tc_quad_axis u_axis (
    .coord  (coord),
    .pick   (pick),
    .window (window)
  );

  assign chosen     = choose_window(pick, window, 1'b1, '0);
  assign tile_first = chosen.tile;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      carry[i] = &coord[12*i +: 2];
    end
  end

  assign {in_second, in_first} = tap_tiles(chosen.offset, carry);

endmodule
EOF

cat > "$work/miter.ys" <<EOF
read_slang $work/tc_pkg.sv $work/tc_home_axis.sv $work/tc_quad_axis.sv $work/axis_compact.sv --top tc_home_axis --top axis_compact
proc
miter -equiv -flatten -make_assert tc_home_axis axis_compact miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs -show-outputs miter
EOF

# A proof that neither succeeds nor finds a model is an error, not a pass
yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1 || true
if grep -q 'SAT proof finished - no model found: SUCCESS' "$work/miter.log"; then
    verdict=PASS
elif grep -q 'SAT proof finished - model found: FAIL' "$work/miter.log"; then
    verdict=FAIL
else
    verdict=ERROR
fi
grep -E 'SAT proof finished|ERROR' "$work/miter.log" | head -3
echo "AXIS MITER ${fault:-correct} $verdict"
[[ $verdict == PASS ]]
