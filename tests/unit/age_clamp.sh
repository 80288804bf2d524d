#!/bin/bash
# The scheduler's age clamp returns the same index for index < 1 as for
# index < 0, so that copy must prove equal. With index < 2 age 1 reads age 0,
# which must not.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/mutant"
files=(rtl/mce_sched_pkg.sv rtl/mce_sched.sv)

clamp() {
  sed "s/return (index < 0) ? 0 : index;/return (index < $1) ? 0 : index;/" rtl/mce_sched.sv > "$work/mutant/mce_sched.sv"
  [ "$(diff rtl/mce_sched.sv "$work/mutant/mce_sched.sv" | grep -c '^>')" = 1 ] || { echo "age_clamp: clamp not found"; exit 1; }
}

clamp 1
tests/formal/mutant_equiv.sh "$work" mce_sched "${files[@]}" || { echo "age_clamp: index < 1 not proved equal"; exit 1; }

clamp 2
status=0
tests/formal/mutant_equiv.sh "$work" mce_sched "${files[@]}" || status=$?
[ $status -eq 1 ] || { echo "age_clamp: index < 2 gave no counterexample (exit $status)"; exit 1; }
echo "age_clamp: index < 1 proved equal, index < 2 not"
