#!/bin/bash
# Lane 1 also loads its row values (stage DF2C) in residue 7, and the loads
# of residue 10 and 0 replace that value before multiplier 2 reads it in
# residue 11 or 1. Every output of the scheduler and the lane must then prove
# equal, and the row registers equal outside residues 8 to 10. Dropping the
# load of residue 5 leaves the read of residue 6 with an older value and must
# not prove.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
files=(rtl/mce_pkg.sv rtl/mce_sched_pkg.sv rtl/mce_adder.sv rtl/mce_mac.sv rtl/mce_cfg_field.sv rtl/mce_clock_gate.sv
       tests/formal/clock_gate_latch.sv rtl/mce_sched.sv tests/formal/row_watch.sv tests/formal/sched_lane.sv rtl/mce_lane.sv)

# one folder for each copy, the fire bit of DF2C set or cleared in one residue
# Bit 233 of the control word is the fire bit of DF2C.
for residue in 7 5; do
  mkdir -p "$work/$residue/mutant"
  sed "s/control.fire\[s\] = STAGE_FIRE\[s\]\[at\];/control.fire[s] = STAGE_FIRE[s][at] ^ (LANE == 1 \&\& s == ST_DF2C \&\& at == $residue);/" \
    rtl/mce_lane.sv > "$work/$residue/mutant/mce_lane.sv"
  [ "$(diff rtl/mce_lane.sv "$work/$residue/mutant/mce_lane.sv" | grep -c '^>')" = 1 ] || { echo "row_reload: fire bits not found"; exit 1; }
  cat > "$work/$residue/blacklist" <<'NAMES'
u_lane.row_base
u_lane.row_step
u_lane.row_v
u_lane.fire[11]
u_lane.free_control[233]
u_lane.next_control[233]
u_lane.u_row_gate.enable
u_lane.u_row_gate.u_cell.GATE
u_lane.u_row_watch.row_base
u_lane.u_row_watch.row_step
u_lane.u_row_watch.row_v
NAMES
  printf '%s\n' u_lane.fire u_lane.free_control u_lane.next_control > "$work/$residue/split"
  echo u_lane.u_row_watch.frame_kept > "$work/$residue/assume"
done

# The two proofs take some minutes each, so they run side by side.
tests/formal/mutant_induct.sh "$work/5" sched_lane "${files[@]}" > "$work/5.out" 2>&1 &
dropped=$!
status=0
tests/formal/mutant_induct.sh "$work/7" sched_lane "${files[@]}" || status=$?
changed=0
wait $dropped || changed=$?
cat "$work/5.out"
[ $status -eq 0 ] || { echo "row_reload: load in residue 7 not proved equal"; exit 1; }
[ $changed -eq 1 ] || { echo "row_reload: load of residue 5 dropped gave no counterexample (exit $changed)"; exit 1; }
echo "row_reload: load in residue 7 proved equal, load of residue 5 dropped not"
