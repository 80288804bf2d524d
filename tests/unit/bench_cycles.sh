#!/bin/sh
# usage: tests/unit/bench_cycles.sh
# With the request probe bound into the register block, the bench times a commit's switch and each
# ack against the cycle in which the block executed the request, and checks that resets start in
# every cycle of a lane write's way from its arrival in the core to its field. The runs fail when
# either figure is moved by one cycle, so the checks are exact.
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_DIR:-build/unit}/bench_cycles
mkdir -p "$out"
sram=$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
files="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') tb/ordesa_mce_tb_probe.sv tb/ordesa_mce_tb_request_probe.sv"

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module ordesa_mce_tb -Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$sram" "$core" tests/unit/clock_gate_cell.sv $files > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# A failed RTL assertion does not stop a run here, so that the bench's own checks are all made; it
# still fails the test.
run() {
  name=$1
  shift
  "$out/obj/bench" +period_ns=7.518 +verilator+error+limit+1000 "$@" > "$out/$name.log" 2>&1 || true
}

passes() {
  grep -q "^BENCH PASS" "$out/$1.log" || { grep "^ERROR" "$out/$1.log" | head -10; echo "bench_cycles FAIL: the $1 run fails"; exit 1; }
  ! grep -q "%Error" "$out/$1.log" || { grep "%Error" "$out/$1.log" | head -5; echo "bench_cycles FAIL: an RTL assertion failed in the $1 run"; exit 1; }
}

fails_with() {
  grep -q "^BENCH FAIL" "$out/$1.log" || { echo "bench_cycles FAIL: the $1 run passes"; exit 1; }
  grep -q "$2" "$out/$1.log" || { echo "bench_cycles FAIL: the $1 run fails without: $2"; exit 1; }
}

# the specification's cycles
run switch +test=switch +seed=21
passes switch
grep -q "^FIGURE switch_exact_trials [1-9]" "$out/switch.log" || { echo "bench_cycles FAIL: no switch trial was timed by the probe"; exit 1; }
run reset_lane +test=reset_lane +seed=22
passes reset_lane
grep -q "^FIGURE reset_lane_path_cycles [1-9]" "$out/reset_lane.log" || { echo "bench_cycles FAIL: the reset starts were not placed by the probe"; exit 1; }

# one cycle early or late
run commit_early +test=switch +seed=21 +commit_delay=0
fails_with commit_early "the new set takes poses from cycle E+0"
run commit_late +test=switch +seed=21 +commit_delay=2
fails_with commit_late "the new set takes poses from cycle E+2"
run ack_early +test=reset_lane +seed=22 +ack_delay=2
fails_with ack_early "ack rose 3 cycles after"
run ack_late +test=reset_lane +seed=22 +ack_delay=4
fails_with ack_late "ack rose 3 cycles after"
echo "bench_cycles PASS"
