#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/unit/ring_regs
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal --top-module ring_regs_tb -Mdir "$out" -o ring_regs_tb \
  rtl/mce_sync.sv rtl/mce_reset_sync.sv rtl/mce_core_reset.sv rtl/mce_ring.sv rtl/mce_regs.sv \
  tests/unit/ring_regs_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/ring_regs_tb" "$@" | tee "$out/run.log"
! grep -q "BENCH FAIL" "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
