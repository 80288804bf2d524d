#!/bin/bash
# With the engine empty the scheduler's held controls are those of residue 0.
# Setting their slot1 bit only reloads bank addresses with the SRAM enables
# low, so every output of the scheduler and the crossbar and every SRAM pin
# that the macro takes must prove equal. Setting their lookup_valid bit
# starts bank reads with no pose and must not.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/mutant"
files=(rtl/mce_sched_pkg.sv rtl/mce_sram.sv rtl/mce_bank.sv rtl/mce_xbar.sv rtl/mce_clock_gate.sv
       tests/formal/clock_gate_flop.sv tests/formal/sram_pins.sv tests/formal/sched_xbar.sv rtl/mce_sched.sv)

# slot1 and what it steers: the slot's lane, the bank loads and the address pins
{
  echo slot1
  echo u_sched.slot1
  echo u_sched.held_control
  echo u_sched.next_control
  echo u_xbar.slot1
  for plate in 0 1 2 3; do
    echo "u_xbar.g_plate[$plate].found"
    for name in lane row col even_word odd_word; do
      echo "u_xbar.g_plate[$plate].$name"
    done
    for bank in even odd; do
      echo "u_xbar.g_plate[$plate].u_bank_$bank.load"
      echo "u_xbar.g_plate[$plate].u_bank_$bank.address"
      echo "u_xbar.g_plate[$plate].u_bank_$bank.pin_address"
      echo "u_xbar.g_plate[$plate].u_bank_$bank.u_sram.address"
      echo "u_xbar.g_plate[$plate].u_bank_$bank.u_sram.u_macro.A_ADDR"
    done
  done
} > "$work/blacklist"

held() {
  sed "s/assign held_control = control_at('0);/assign held_control = control_at('0) | 13'h$1;/" rtl/mce_sched.sv > "$work/mutant/mce_sched.sv"
  [ "$(diff rtl/mce_sched.sv "$work/mutant/mce_sched.sv" | grep -c '^>')" = 1 ] || { echo "idle_slot: held controls not found"; exit 1; }
}

export EQUIV_SEQ=2
held 1000
tests/formal/mutant_equiv.sh "$work" sched_xbar "${files[@]}" || { echo "idle_slot: held slot1 not proved equal"; exit 1; }

held 0400
status=0
tests/formal/mutant_equiv.sh "$work" sched_xbar "${files[@]}" || status=$?
[ $status -eq 1 ] || { echo "idle_slot: held lookup_valid gave no counterexample (exit $status)"; exit 1; }
echo "idle_slot: held slot1 proved equal, held lookup_valid not"
