#!/bin/sh
# usage: tests/unit/clock_gate_report.sh
# scripts/clock_gate_report on three small databases: one clock gate that
# clocks a register directly and another through a buffer, whose figures
# follow from the cells' places and sizes (sg13g2_slgcp_1 8.16 um wide,
# sg13g2_dfrbpq_1 12.96 um, rows 3.78 um high); the same gate with its
# output left open, which must fail; and no clock gate at all, which must
# fail.
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_DIR:-build/unit}/clock_gate_report
case $out in /*) ;; *) out=$(pwd)/$out ;; esac
rm -rf "$out"
mkdir -p "$out"
platform=$FLOW_HOME/platforms/ihp-sg13g2

# DESIGN: good, open (GCLK drives nothing) or none (no clock gate)
write_def() {
  {
    echo 'VERSION 5.8 ;'
    echo 'DIVIDERCHAR "/" ;'
    echo 'BUSBITCHARS "[]" ;'
    echo 'DESIGN small ;'
    echo 'UNITS DISTANCE MICRONS 1000 ;'
    echo 'DIEAREA ( 0 0 ) ( 100000 30000 ) ;'
    for row in 0 1 2 3 4; do
      echo "ROW row_$row CoreSite 1920 $((1890 + 3780 * row)) N DO 200 BY 1 STEP 480 0 ;"
    done
    if [ "$1" = none ]; then
      echo 'COMPONENTS 3 ;'
    else
      echo 'COMPONENTS 4 ;'
      echo '    - g0 sg13g2_slgcp_1 + PLACED ( 10080 1890 ) N ;'
    fi
    echo '    - f1 sg13g2_dfrbpq_1 + PLACED ( 40320 1890 ) N ;'
    echo '    - b1 sg13g2_buf_1 + PLACED ( 20160 9450 ) N ;'
    echo '    - f2 sg13g2_dfrbpq_1 + PLACED ( 20160 17010 ) N ;'
    echo 'END COMPONENTS'
    echo 'NETS 3 ;'
    case $1 in
      good) echo '    - gclk ( g0 GCLK ) ( f1 CLK ) ( b1 A ) ;' ;;
      open) echo '    - gclk ( g0 GCLK ) ;' ;;
      none) echo '    - gclk ( f1 CLK ) ( b1 A ) ;' ;;
    esac
    echo '    - gclk_b ( b1 X ) ( f2 CLK ) ;'
    if [ "$1" = none ]; then
      echo '    - clk ;'
    else
      echo '    - clk ( g0 CLK ) ;'
    fi
    echo 'END NETS'
    echo 'END DESIGN'
  } > "$out/$1.def"
  cat > "$out/$1.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $out/$1.def
write_db $out/$1.odb
TCL
  if ! openroad -no_init -no_splash -exit "$out/$1.tcl" > "$out/$1_db.log" 2>&1 || [ ! -f "$out/$1.odb" ]; then
    cat "$out/$1_db.log"
    echo "clock_gate_report test FAIL: the $1 database was not built"
    exit 1
  fi
}

for design in good open none; do
  write_def $design
done

# good: gate centre (14.16, 3.78); f1 centre (46.80, 3.78), 32.64 um away;
# f2 centre (26.64, 18.90), 12.48 + 15.12 = 27.60 um away; centroid
# (36.72, 11.34), 22.56 + 7.56 = 30.12 um away; box 20.16 by 15.12 um
if ! scripts/clock_gate_report "$out/good.odb" --out "$out/good/clock_gates.tsv" > "$out/good.log" 2>&1; then
  cat "$out/good.log"
  echo "clock_gate_report test FAIL: the good database failed"
  exit 1
fi
expected='g0	sg13g2_slgcp_1	14.2	3.8	2	1	30.1	32.6	30.1	20.2	15.1'
found=$(grep -v '^#' "$out/good/clock_gates.tsv" | sed -n 2p)
if [ "$found" != "$expected" ]; then
  echo "clock_gate_report test FAIL: the good database gave"
  echo "  $found"
  echo "instead of"
  echo "  $expected"
  exit 1
fi

for design in open none; do
  if scripts/clock_gate_report "$out/$design.odb" --out "$out/$design/clock_gates.tsv" > "$out/$design.log" 2>&1; then
    cat "$out/$design.log"
    echo "clock_gate_report test FAIL: the $design database passed"
    exit 1
  fi
done
grep -q "reaches no register" "$out/open.log" || { cat "$out/open.log"; echo "clock_gate_report test FAIL: wrong reason for the open gate"; exit 1; }
grep -q "has no clock gate" "$out/none.log" || { cat "$out/none.log"; echo "clock_gate_report test FAIL: wrong reason without a gate"; exit 1; }
echo "clock_gate_report test PASS: figures of the good database as placed; an open gate and a database without gates fail"
