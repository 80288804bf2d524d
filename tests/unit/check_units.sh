#!/bin/sh
# usage: tests/unit/check_units.sh
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_DIR:-build/unit}/check_units
mkdir -p "$out"
export TMPDIR=/tmp
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=RM_IHPSG13_1P_256x64_c2_bm_bist
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

cat > "$out/units.sv" << EOF
module left (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] sum
);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sum <= '0;
    else sum <= a + b;
  end
endmodule

module right (
  input  logic        clk,
  input  logic [7:0]  address,
  input  logic [63:0] data,
  output logic [63:0] read
);
  logic [63:0] word;

  $sram u_macro (
    .A_CLK(clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(address), .A_DIN(data),
    .A_DLY(1'b1), .A_DOUT(word), .A_BM('1),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );

  always_ff @(posedge clk) begin
    read <= word ^ {8{address}};
  end
endmodule

module units (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  input  logic [63:0] data,
  output logic [7:0]  sum,
  output logic [63:0] read
);
  left u_left (.*);
  right u_right (.clk, .address(sum), .data, .read);
endmodule
EOF

printf '&get -n\n&st\n&dch\n&nf\n&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c\n' > "$out/abc.script"

# netlist, commands before mapping
synthesise() {
  yosys -q -p "read_liberty -lib $liberty; read_liberty -lib $sram_liberty;
    read_slang --keep-hierarchy $out/units.sv --top units;
    hierarchy -top units; write_rtlil $out/$1.rtlil;
    $2
    synth -flatten -top units; dfflibmap -liberty $liberty; opt;
    abc -script $out/abc.script -liberty $liberty; rename -enumerate A:keep_hierarchy;
    setattr -mod -unset keep_hierarchy A:keep_hierarchy; flatten; hierarchy -top units;
    opt_clean -purge; hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO;
    write_verilog -noattr $out/$1.v" > "$out/$1.yosys.log" 2>&1 \
    || { cat "$out/$1.yosys.log"; exit 1; }
}
synthesise kept 'setattr -mod -set keep_hierarchy 1 left$* right$*;'
synthesise flat ""

check() {
  name=$1
  shift
  scripts/check_units "$@" --out "$out/$name.txt" > "$out/$name.log" 2>&1
}

# units kept through mapping
if ! check kept "$out/kept.v" "$out/kept.rtlil" "$liberty" "$sram_liberty"; then
  cat "$out/kept.log"
  echo "check_units FAIL: the kept units fail"
  exit 1
fi
grep -E -q "^u_left +[1-9][0-9,]* +[0-9,]+ +8 +0 " "$out/kept.txt"
grep -E -q "^u_right +[1-9][0-9,]* +[0-9,]+ +64 +1 " "$out/kept.txt"
grep -E -q "^\(no unit\) +0 +2 +0 +0 +0 " "$out/kept.txt"
awk '$1 == "u_right" { gsub(",", ""); difference = $7 - $6; exit !(difference >= 93180 && difference <= 93181) }' "$out/kept.txt"
grep -q "^0 of [0-9]* logic cells (0.00%) carry no unit" "$out/kept.txt"

# units flattened before mapping
if check flat "$out/flat.v" "$out/flat.rtlil" "$liberty" "$sram_liberty"; then
  cat "$out/flat.log"
  echo "check_units FAIL: the flattened units pass"
  exit 1
fi
grep -q "^check_units FAIL: [0-9.]*% of the logic cells carry no unit" "$out/flat.log"

# one unit missing from the design
sed '/^  cell \\left\S* \\u_left$/d' "$out/kept.rtlil" > "$out/right.rtlil"
if check right "$out/kept.v" "$out/right.rtlil" "$liberty" "$sram_liberty"; then
  cat "$out/right.log"
  echo "check_units FAIL: cells of a unit missing from the design pass"
  exit 1
fi
grep -q "^check_units FAIL: [0-9.]*% of the logic cells carry no unit" "$out/right.log"

# no unit at all
sed '/^  cell \\\(left\|right\)\S* \\u_\(left\|right\)$/d' "$out/kept.rtlil" > "$out/none.rtlil"
if check none "$out/kept.v" "$out/none.rtlil" "$liberty" "$sram_liberty"; then
  cat "$out/none.log"
  echo "check_units FAIL: a design without units passes"
  exit 1
fi
grep -q "^check_units FAIL: no unit instance" "$out/none.log"

# a cell type outside the Liberty, and the SRAM Liberty left out
sed 's/^  sg13g2_dfrbpq_1 /  sg13g2_dfrbpq_9 /' "$out/kept.v" > "$out/unknown.v"
if check unknown "$out/unknown.v" "$out/kept.rtlil" "$liberty" "$sram_liberty"; then
  cat "$out/unknown.log"
  echo "check_units FAIL: an unknown cell type passes"
  exit 1
fi
grep -q "^check_units FAIL: cell .* of type sg13g2_dfrbpq_9 is not in the Liberty" "$out/unknown.log"
if check nosram "$out/kept.v" "$out/kept.rtlil" "$liberty"; then
  cat "$out/nosram.log"
  echo "check_units FAIL: the SRAM without its Liberty passes"
  exit 1
fi
grep -q "^check_units FAIL: cell .* of type $sram is not in the Liberty" "$out/nosram.log"
cat "$out/kept.log" "$out/flat.log"
echo "check_units PASS"
