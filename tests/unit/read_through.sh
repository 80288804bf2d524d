#!/bin/bash
# Plate 2's odd bank raises its read pin with every load, so a map write
# also reads the written word into the output register. Every output of the
# scheduler and the crossbar but the odd banks' words and the map read data
# must prove equal, and every bank's output register equal in the cycle
# after a read loaded it, which is when a lane's slot or a map read takes
# it. Holding the read pin low stops the bank's reads and must not prove.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/mutant"
files=(rtl/mce_sched_pkg.sv rtl/mce_sram.sv tests/formal/bank_watch.sv rtl/mce_bank.sv rtl/mce_xbar.sv rtl/mce_clock_gate.sv
       tests/formal/clock_gate_latch.sv tests/formal/sram_pins.sv tests/formal/sched_xbar.sv rtl/mce_sched.sv)

# the changed bank's read path and the outputs it drives
bank="u_xbar.g_plate[2].u_bank_odd"
cat > "$work/blacklist" <<NAMES
bank_odd
map_rdata
u_xbar.bank_odd
u_xbar.map_rdata
$bank.pin_read
$bank.read_data
$bank.read_pending
$bank.rdata_q
$bank.u_read_gate.enable
$bank.u_read_gate.u_cell.GATE
$bank.u_sram.read
$bank.u_sram.read_data
$bank.u_sram.u_macro.A_REN
$bank.u_sram.u_macro.A_DOUT
$bank.u_sram.u_macro.taken_read
$bank.u_bank_watch.read_pending
$bank.u_bank_watch.rdata_q
NAMES

# The banks are one module, so the copy takes the change through a
# parameter that only plate 2's odd bank sets.
read_pin() {
  sed -e "s/^module mce_bank (/module mce_bank #(parameter bit CHANGED = 1'b0) (/" \
      -e "s/pin_read <= access \&\& !write;/pin_read <= CHANGED ? 1'b$1 : access \&\& !write;/" rtl/mce_bank.sv > "$work/mutant/mce_bank.sv"
  sed "s/mce_bank u_bank_odd (/mce_bank #(.CHANGED(p == 2)) u_bank_odd (/" rtl/mce_xbar.sv > "$work/mutant/mce_xbar.sv"
  [ "$(diff rtl/mce_bank.sv "$work/mutant/mce_bank.sv" | grep -c '^>')" = 2 ] || { echo "read_through: read pin not found"; exit 1; }
  [ "$(diff rtl/mce_xbar.sv "$work/mutant/mce_xbar.sv" | grep -c '^>')" = 1 ] || { echo "read_through: odd bank not found"; exit 1; }
}

read_pin 1
tests/formal/mutant_induct.sh "$work" sched_xbar "${files[@]}" || { echo "read_through: read pin at 1 not proved equal"; exit 1; }

read_pin 0
status=0
tests/formal/mutant_induct.sh "$work" sched_xbar "${files[@]}" || status=$?
[ $status -eq 1 ] || { echo "read_through: read pin at 0 gave no counterexample (exit $status)"; exit 1; }
echo "read_through: read pin at 1 proved equal, read pin at 0 not"
