#!/bin/bash
# usage: tests/formal/mutant_induct.sh WORK TOP FILE...
# Proves TOP built from FILE... equal to TOP built with each file that
# WORK/mutant/ holds in place of its namesake, where a few registers of the
# two differ for some cycles.
# Gated clocks become clock enables, so a register loaded in another cycle is
# seen. Registers and wires are paired by name, the pairs are checked for
# the first PROOF_SEQ cycles from a start of zeros, and then proved to stay
# equal by induction over PROOF_SEQ cycles, so that a difference which is
# overwritten before it is read passes.
# WORK/blacklist names signals that may differ, WORK/split wires to pair bit
# by bit, and WORK/assume one-bit wires that the induction may take as true
# in both copies; those are first proved by induction on the unchanged copy.
# Exit 0 when everything is proved, 1 on a counterexample or an unproved
# pair, 2 when yosys stops or runs out of time.
set -uo pipefail
work=$1
top=$2
shift 2
files=("$@")
changed=()
for file in "${files[@]}"; do
  if [ -f "$work/mutant/$(basename "$file")" ]; then
    changed+=("$work/mutant/$(basename "$file")")
  else
    changed+=("$file")
  fi
done
seq=${PROOF_SEQ:-4}
limit=${PROOF_TIMEOUT:-600}
blacklist=""
[ -f "$work/blacklist" ] && blacklist="-blacklist $work/blacklist"
split=""
[ -f "$work/split" ] && split=$(sed 's/^/w:/' "$work/split" | tr '\n' ' ')

run() {
  local stage=$1
  timeout "$limit" yosys -q -l "$work/$stage.log" "$work/$stage.ys" > /dev/null 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "$top: $stage gave no result within $limit s"
    exit 2
  fi
  return $status
}

# both copies, with enables in place of gated clocks
build() {
  cat <<SCRIPT
read_slang --ignore-assertions --top $top $1
proc
opt_expr -mux_undef
flatten
opt_clean
formalff -declockgate
dffunmap
opt_clean
setundef -undriven -zero
async2sync
SCRIPT
  [ -n "$split" ] && echo "splitnets $split"
  echo "write_rtlil $work/$2.il"
}

{
  build "${files[*]}" gold
  echo "design -reset"
  build "${changed[*]}" gate
} > "$work/build.ys"
run build || { tail -5 "$work/build.log"; echo "$top: yosys stopped while reading"; exit 2; }

# assumptions, proved on the unchanged copy
if [ -f "$work/assume" ]; then
  {
    echo "read_rtlil $work/gold.il"
    while read -r name; do
      echo "add -assert $name"
    done < "$work/assume"
    echo "sat -tempinduct -prove-asserts -set-init-zero -maxsteps $seq"
  } > "$work/assume.ys"
  run assume || { tail -5 "$work/assume.log"; echo "$top: yosys stopped in the assumption proof"; exit 2; }
  if ! grep -q "Induction step proven: SUCCESS" "$work/assume.log"; then
    grep -m3 -i "failed\|model found" "$work/assume.log"
    echo "$top: assumptions not proved"
    exit 1
  fi
fi

# every pair in the first cycles from a start of zeros
# A bounded check on the pair of netlists, which abc's structural hashing
# keeps small, gives the induction its first PROOF_SEQ cycles.
cat > "$work/start.ys" <<SCRIPT
read_rtlil $work/gold.il
rename $top gold
read_rtlil $work/gate.il
rename $top gate
equiv_make -make_assert $blacklist gold gate start
hierarchy -top start
setundef -zero -init
write_rtlil $work/start.il
SCRIPT
run start || { tail -5 "$work/start.log"; echo "$top: yosys stopped while pairing the netlists"; exit 2; }
cat > "$work/start.sby" <<SCRIPT
[options]
mode bmc
depth $seq

[engines]
abc bmc3

[script]
read_rtlil start.il

[files]
$work/start.il
SCRIPT
( cd "$work" && timeout "$limit" sby -f start.sby > start_sby.log 2>&1 )
status=$?
if [ $status -eq 124 ]; then
  echo "$top: check from reset gave no result within $limit s"
  exit 2
fi
if grep -q "DONE (FAIL" "$work/start_sby.log"; then
  echo "$top: pairs differ within $seq cycles of reset (trace in $work/start)"
  exit 1
fi
grep -q "DONE (PASS" "$work/start_sby.log" || { tail -5 "$work/start_sby.log"; echo "$top: check from reset gave no result"; exit 2; }

# induction over all pairs
{
  echo "read_rtlil $work/gold.il"
  [ -f "$work/assume" ] && sed 's/^/add -assume /' "$work/assume"
  echo "rename $top gold"
  echo "read_rtlil $work/gate.il"
  [ -f "$work/assume" ] && sed 's/^/add -assume /' "$work/assume"
  echo "rename $top gate"
  echo "equiv_make $blacklist gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_struct"
  echo "equiv_simple -short"
  echo "equiv_induct -set-assumes -seq $seq"
  echo "equiv_status"
} > "$work/induct.ys"
run induct || { tail -5 "$work/induct.log"; echo "$top: yosys stopped in the induction"; exit 2; }
found=$(grep "Of those cells [0-9]* are proven and [0-9]* are unproven" "$work/induct.log" | tail -1 | sed 's/^ *//')
[ -n "$found" ] || { echo "$top: induction gave no result"; exit 2; }
echo "$top: $found"
grep -q "Equivalence successfully proven" "$work/induct.log" && exit 0
grep "Unproven" "$work/induct.log" | head -5
exit 1
