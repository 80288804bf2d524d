#!/bin/bash
# usage: tests/formal/mutant_equiv.sh WORK TOP FILE...
# Proves TOP built from FILE... equal to TOP built with WORK/mutant/ in place
# of the last file. Registers and wires are matched by name, so each
# register's next value, each clock and each output is proved equal as a
# function of the shared state and inputs. Exit 0 when every match is
# proved, 1 when some match is unproved, 2 when yosys stops or runs out of time.
# WORK/blacklist, where present, names signals that may differ; EQUIV_SEQ
# lets a proof look that many cycles back.
set -uo pipefail
work=$1
top=$2
shift 2
files=("$@")
changed=${files[-1]}
base=("${files[@]:0:${#files[@]}-1}")
read_options="--ignore-assertions --top $top"
blacklist=""
[ -f "$work/blacklist" ] && blacklist="-blacklist $work/blacklist"

cat > "$work/equiv.ys" <<SCRIPT
read_slang $read_options ${base[*]} $changed
proc
flatten
rename $top gold
design -stash gold
read_slang $read_options ${base[*]} $work/mutant/$(basename "$changed")
proc
flatten
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
opt_clean
equiv_make $blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq ${EQUIV_SEQ:-1}
equiv_status
SCRIPT

timeout "${EQUIV_TIMEOUT:-600}" yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "$top: no result within ${EQUIV_TIMEOUT:-600} s"
  exit 2
fi
found=$(grep -m1 -o "Of those cells [0-9]* are proven and [0-9]* are unproven" "$work/equiv.log")
if [ $status -ne 0 ] || [ -z "$found" ]; then
  tail -5 "$work/equiv.log"
  echo "$top: yosys stopped without a result"
  exit 2
fi
echo "$top: $found"
grep -q "Equivalence successfully proven" "$work/equiv.log" && exit 0
grep "Unproven" "$work/equiv.log" | head -5
exit 1
