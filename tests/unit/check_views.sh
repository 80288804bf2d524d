#!/bin/sh
# usage: tests/unit/check_views.sh
set -e
cd "$(dirname "$0")/../.."
cases=tests/cases/views
out=${UNIT_DIR:-build/unit}/check_views
case $out in /*) ;; *) out=$(pwd)/$out ;; esac
rm -rf "$out"
mkdir -p "$out/good"
platform=$FLOW_HOME/platforms/ihp-sg13g2

# small database from its DEF
cat > "$out/database.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $cases/block.def
write_db $out/block.odb
EOF
if ! openroad -no_init -no_splash -exit "$out/database.tcl" > "$out/database.log" 2>&1; then
  cat "$out/database.log"
  echo "check_views FAIL: the small database was not built"
  exit 1
fi

# good views, with a GDS of the die's outline on Metal1
cp $cases/ordesa_mce* "$out/good/"
${PYTHON_EXE:-python3} - "$out/good/ordesa_mce.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ordesa_mce")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100000, 30000))
layout.write(sys.argv[1])
EOF
check() {
  scripts/check_views "$1" --database "$out/block.odb" --sdc $cases/block.sdc > "$1.log" 2>&1
}
if ! check "$out/good"; then
  cat "$out/good.log"
  echo "check_views FAIL: the good views fail"
  exit 1
fi

# one fault a copy: view, change, message that must be printed
missed=0
fault() {
  name=$1 file=$2 change=$3 message=$4
  rm -rf "$out/$name"
  cp -r "$out/good" "$out/$name"
  sed -i "$change" "$out/$name/$file"
  if cmp -s "$out/good/$file" "$out/$name/$file"; then
    echo "check_views FAIL: $name changed nothing in $file"
    missed=$((missed + 1))
  elif check "$out/$name"; then
    cat "$out/$name.log"
    echo "check_views FAIL: $name passes"
    missed=$((missed + 1))
  elif ! grep -q "^FAIL $message" "$out/$name.log"; then
    cat "$out/$name.log"
    echo "check_views FAIL: $name not reported as: $message"
    missed=$((missed + 1))
  else
    echo "$name: $(grep -m1 "^FAIL $message" "$out/$name.log")"
  fi
}

# pose_in_data[1] moved east by one pin pitch
fault lef_pin_moved ordesa_mce.lef 's/RECT  34.38 29 34.58 30 ;/RECT  42.54 29 42.74 30 ;/' \
  'LEF pin pose_in_data\[1\] on Metal4 at 42.540 29.000 42.740 30.000 differs from the database'
fault lef_pin_missing ordesa_mce.lef '/^  PIN pose_out_valid$/,/^  END pose_out_valid$/d' \
  'LEF has no pin pose_out_valid'
fault order_pin_moved ordesa_mce_south_servo_link_framer.pins 's/^2\tpose_out_data\[0\]\toutput\tMetal4\t68.160/2\tpose_out_data[0]\toutput\tMetal4\t68.640/' \
  'south pin order: pose_out_data\[0\] at 68.640, 0.500 um on Metal4 is not the database'"'"'s pin'
fault order_pin_missing ordesa_mce_north_head_receiver.pins '/\tpose_in_ready\t/d' \
  'north pin order has no port pose_in_ready'
fault liberty_pin_missing ordesa_mce_slow.lib '/pin("ring_in_valid") {/,/^    }$/d' \
  'slow Liberty has no pin ring_in_valid'

[ "$missed" -eq 0 ]
echo "check_views PASS"
