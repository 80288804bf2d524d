#!/bin/bash
# Bit 4 of a lane's above-y mask compares 4 against the cell shift plus 10,
# so it is zero for every shift. Comparing against the shift plus 8 keeps it
# zero and must prove equal. Taking plus 8 for every bit moves the top of
# the row field and must not.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/mutant"
files=(rtl/mce_pkg.sv rtl/mce_sched_pkg.sv rtl/mce_adder.sv rtl/mce_mac.sv rtl/mce_cfg_field.sv rtl/mce_clock_gate.sv
       tests/formal/clock_gate_flop.sv rtl/mce_lane.sv)
original="set_above_y\[set\]\[b\] = (b >= int'(set_shift\[set\]) + Y_FIELD);"

field() {
  sed "s/$original/set_above_y[set][b] = (b >= int'(set_shift[set]) + ($1));/" rtl/mce_lane.sv > "$work/mutant/mce_lane.sv"
  [ "$(diff rtl/mce_lane.sv "$work/mutant/mce_lane.sv" | grep -c '^>')" = 1 ] || { echo "above_y_mask: comparison not found"; exit 1; }
}

field "(set == 1 \&\& b == 4) ? (Y_FIELD ^ 2) : Y_FIELD"
tests/formal/mutant_equiv.sh "$work" mce_lane "${files[@]}" || { echo "above_y_mask: bit 4 against the shift plus 8 not proved equal"; exit 1; }

field "Y_FIELD ^ 2"
status=0
tests/formal/mutant_equiv.sh "$work" mce_lane "${files[@]}" || status=$?
[ $status -eq 1 ] || { echo "above_y_mask: every bit against the shift plus 8 gave no counterexample (exit $status)"; exit 1; }
echo "above_y_mask: bit 4 against the shift plus 8 proved equal, every bit not"
