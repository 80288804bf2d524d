#!/bin/sh
# usage: tests/unit/check_selects.sh
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_DIR:-build/unit}/check_selects
mkdir -p "$out"
export TMPDIR=/tmp
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Two select registers load the same value, so yosys merges their flops
# unless each register's always_ff carries a keep attribute.
lane() {
  cat << EOF
module lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [1:0] source,
  input  logic [7:0] x,
  input  logic [7:0] y,
  input  logic [7:0] z,
  output logic [7:0] product,
  output logic [7:0] offset
);
  logic [1:0] c_select;
  logic [1:0] lk_source_y;
  $1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) c_select <= '0;
    else if (load) c_select <= source;
  end
  $1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lk_source_y <= '0;
    else if (load) lk_source_y <= source;
  end
  always_ff @(posedge clk) begin
    product <= c_select[0] ? x : y;
    offset <= lk_source_y[0] ? z : y + x;
  end
endmodule

module selects (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [1:0] source,
  input  logic [7:0] x,
  input  logic [7:0] y,
  input  logic [7:0] z,
  output logic [7:0] product,
  output logic [7:0] offset
);
  lane u_lane (.*);
endmodule
EOF
}

synthesise() {
  yosys -q -p "read_liberty -lib $liberty; read_slang --keep-hierarchy $out/$1.sv --top selects;
    hierarchy -top selects; write_rtlil $out/$1.rtlil;
    synth -flatten -top selects; rename -wire; opt -purge; dfflibmap -liberty $liberty; opt;
    abc -liberty $liberty; opt_clean -purge; write_verilog -noattr $out/$1.v" > "$out/$1.yosys.log" 2>&1 \
    || { cat "$out/$1.yosys.log"; exit 1; }
}
lane '(* keep *)' > "$out/kept.sv"
lane '' > "$out/merged.sv"
synthesise kept
synthesise merged

# a flop for each register
if ! scripts/check_selects "$out/kept.v" "$out/kept.rtlil" "$liberty" > "$out/kept.log" 2>&1; then
  cat "$out/kept.log"
  echo "check_selects FAIL: the kept registers fail"
  exit 1
fi
grep -E -q "^u_lane.c_select +1$" "$out/kept.log"
grep -E -q "^u_lane.lk_source_y +1$" "$out/kept.log"

# one flop for both
if scripts/check_selects "$out/merged.v" "$out/merged.rtlil" "$liberty" > "$out/merged.log" 2>&1; then
  cat "$out/merged.log"
  echo "check_selects FAIL: the merged registers pass"
  exit 1
fi
grep -E -q "^FAIL u_lane.(c_select|lk_source_y): no flop of its own" "$out/merged.log"

# the merged flop's output named after the other register, as in trial placement 11
survivor=$(sed -n 's/^ *sg13g2_dfrbpq_1 \\u_lane\.\(c_select\|lk_source_y\)\[0\].*/\1/p' "$out/merged.v")
other=$([ "$survivor" = c_select ] && echo lk_source_y || echo c_select)
sed "s/\\\\u_lane\.$survivor /\\\\u_lane.$other /g" "$out/merged.v" > "$out/shared.v"
if scripts/check_selects "$out/shared.v" "$out/merged.rtlil" "$liberty" > "$out/shared.log" 2>&1; then
  cat "$out/shared.log"
  echo "check_selects FAIL: the shared flop passes"
  exit 1
fi
grep -E -q "^FAIL flop u_lane.$survivor\[0\]\S* carries u_lane.c_select, u_lane.lk_source_y$" "$out/shared.log"

# the shared flop with the other register taken for a constant
if scripts/check_selects "$out/shared.v" "$out/merged.rtlil" "$liberty" --constant "u_lane.$other" > "$out/constant.log" 2>&1; then
  cat "$out/constant.log"
  echo "check_selects FAIL: the shared flop passes beside a constant register"
  exit 1
fi
grep -E -q "^u_lane.$other +0  constant$" "$out/constant.log"
grep -E -q "^FAIL flop u_lane.$survivor\[0\]\S* carries u_lane.c_select, u_lane.lk_source_y$" "$out/constant.log"

# register nets renamed as the enumeration of a kept module names them
sed 's/\\u_lane\.c_select /\\u_lane._7_ /g; s/\\u_lane\.lk_source_y /\\u_lane._8_ /g' "$out/kept.v" > "$out/generated.v"
if scripts/check_selects "$out/generated.v" "$out/kept.rtlil" "$liberty" > "$out/generated.log" 2>&1; then
  cat "$out/generated.log"
  echo "check_selects FAIL: flops on generated net names pass"
  exit 1
fi
grep -E -q "^FAIL flop u_lane.c_select\[0\]\S* drives only nets with generated names$" "$out/generated.log"
grep -E -q "^FAIL flop u_lane.lk_source_y\[0\]\S* drives only nets with generated names$" "$out/generated.log"

# no select register in the design
sed 's/^\( *wire .*\\\)\(c_select\|lk_source_y\)$/\1old_\2/' "$out/kept.rtlil" > "$out/none.rtlil"
if scripts/check_selects "$out/kept.v" "$out/none.rtlil" "$liberty" > "$out/none.log" 2>&1; then
  cat "$out/none.log"
  echo "check_selects FAIL: a design without select registers passes"
  exit 1
fi
grep -q "^check_selects FAIL: no register of" "$out/none.log"
cat "$out/kept.log" "$out/merged.log" "$out/shared.log"
echo "check_selects PASS"
