#!/bin/sh
# usage: tests/unit/integration_figures.sh
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_DIR:-build/unit}/integration_figures
case $out in /*) ;; *) out=$(pwd)/$out ;; esac
rm -rf "$out"
mkdir -p "$out/good/views" "$out/good/run/placement" "$out/good/run/ir"

# small views, with a clock-tree path on each clock pin
cp tests/cases/views/ordesa_mce.lef tests/cases/views/ordesa_mce_*.lib tests/cases/views/ordesa_mce_*.pins \
  tests/cases/views/ordesa_mce_scan_chains.tsv "$out/good/views/"
${PYTHON_EXE:-python3} - "$out/good/views" <<'EOF'
import re
import sys
from pathlib import Path
for corner, scale in (("slow", 1.0), ("fast", 0.5)):
    path = Path(sys.argv[1]) / f"ordesa_mce_{corner}.lib"
    text = path.read_text()
    for clock, low, high in (("clk", 3.1, 3.6), ("ring_clk", 0.8, 0.9)):
        groups = "".join(f"""      timing() {{
        timing_sense : positive_unate;
        timing_type : {kind}_clock_tree_path;
        cell_rise(scalar) {{
          values("{value * scale:.5f}");
        }}
        cell_fall(scalar) {{
          values("{value * scale:.5f}");
        }}
      }}
""" for kind, value in (("min", low), ("max", high)))
        text, done = re.subn(r'(pin\("' + clock + r'"\) \{\n(?:      [^\n]*\n)*?)(    \})',
                             lambda match: match.group(1) + groups + match.group(2), text, count=1)
        assert done == 1, f"no pin {clock} in {path}"
    path.write_text(text)
EOF
for corner in slow fast; do
  printf 'corner\tport\tclock\tfigure\tliberty_ns\tflat_ns\tdifference_pct\tverdict\n%s\tpose_in_valid\tclk\tsetup\t2.900\t2.880\t+0.7\tagrees\n%s\tring_out_valid\tring_clk\tclock to output\t4.505\t4.400\t+2.4\tagrees\n' \
    $corner $corner > "$out/good/views/liberty_$corner.tsv"
done

# sign-off report and the files of its run
cat > "$out/good/report.json" <<'EOF'
{"figures": {"die_width_um": {"value": 100.0}, "die_height_um": {"value": 30.0},
  "core_width_um": {"value": 97.0}, "core_height_um": {"value": 28.0},
  "power_mw": {"value": 12.5}, "internal_power_mw": {"value": 7.5}, "switching_power_mw": {"value": 4.99},
  "leakage_power_mw": {"value": 0.01}, "clock_power_mw": {"value": 3.0}, "sequential_power_mw": {"value": 4.0},
  "combinational_power_mw": {"value": 5.0}, "macro_power_mw": {"value": 0.5}, "workload_ns": {"value": 2000.0},
  "bench_workload_start_ns": {"value": 1000.0}, "bench_workload_end_ns": {"value": 3000.0}},
 "checks": {
  "clocks": {"items": [
   {"name": "port_skew/func/slow_1p08V_125C/clk", "text": "0.2605 ns (at most 0.5), a/CLK at 3.323, mean 3.062; 0 of 5 port registers over"},
   {"name": "port_skew/func/typ_1p20V_25C/clk", "text": "0.18126 ns (at most 0.5), a/CLK at 2.158, mean 1.977; 0 of 5 port registers over"},
   {"name": "port_skew/func/fast_1p32V_m40C/clk", "text": "0.13362 ns (at most 0.5), a/CLK at 1.501, mean 1.367; 0 of 5 port registers over"},
   {"name": "port_skew/func/slow_1p08V_125C/ring_clk", "text": "0.018618 ns (at most 1.2), b/CLK at 0.4711, mean 0.4897; 0 of 3 port registers over"},
   {"name": "port_skew/func/typ_1p20V_25C/ring_clk", "text": "0.01949 ns (at most 1.2), b/CLK at 0.2941, mean 0.3136; 0 of 3 port registers over"},
   {"name": "port_skew/func/fast_1p32V_m40C/ring_clk", "text": "0.020739 ns (at most 1.2), b/CLK at 0.1945, mean 0.2153; 0 of 3 port registers over"}]},
  "ir": {"items": [
   {"name": "drop/VDD", "text": "0.12267 % (at most 3), 1.47 mV at c (10.0, 20.0)"},
   {"name": "drop/VSS", "text": "0.15792 % (at most 3), 1.9 mV at d (30.0, 5.0)"}],
   "notes": ["static, with ideal supplies: VDD over its 1 pin shapes on TopMetal1; VSS over its 1 pin shapes on TopMetal1"]},
  "power": {"items": [
   {"name": "total", "text": "12.5 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C"},
   {"name": "period/clk", "text": "the workload test=workload,seed=1 runs clk at 7.518 ns, and the mode func signs it off at 7.518 ns"}]}}}
EOF
printf 'block\t1000\t5\t0\t0\t100000\t30000\t1000\t1000\t98000\t29000\n' > "$out/good/run/placement/survey.tsv"
printf 'Supply voltage   : 1.20e+00 V\nWorstcase IR drop: 1.47e-03 V\n' > "$out/good/run/ir/VDD.log"
printf 'Supply voltage   : 0.00e+00 V\nWorstcase IR drop: 1.90e-03 V\n' > "$out/good/run/ir/VSS.log"

# clock report
{
  printf 'corner\tclock\tsinks\tinsertion_min_ns\tinsertion_mean_ns\tinsertion_max_ns\tresult\n'
  printf 'slow\tclk\t2\t3.200\t3.400\t3.700\tpass\nslow\tring_clk\t1\t0.850\t0.870\t0.950\tpass\n'
  printf 'fast\tclk\t2\t1.600\t1.700\t1.850\tpass\nfast\tring_clk\t1\t0.420\t0.430\t0.470\tpass\n'
} > "$out/good/clock_report.tsv"

figures() {
  scripts/integration_figures --signoff-report "$1/report.json" --signoff-commit 1111111 --signoff-run "$1/run" \
    --views "$1/views" --views-commit 2222222 --clock-report "$1/clock_report.tsv" --clock-report-commit 3333333 \
    --out "$1/integration_figures.rst" > "$1.log" 2>&1
}
if ! figures "$out/good"; then
  cat "$out/good.log"
  echo "integration_figures FAIL: the good inputs fail"
  exit 1
fi
missed=0
for line in "   * - die, the abstract's \`\`SIZE\`\`" "     - 1.00 and 2.00" "     - 4.461" "     - 4.505" \
  "     - 3.100 to 3.600" "     - 0.400 to 0.450" "     - 3.200 / 3.400 / 3.700" "     - 17.80" \
  "     - 0.261" "     - sign-off at 1111111" "     - \`\`make do-views\`\` at 2222222; scripts/clock_report at 3333333"; do
  if ! grep -q -F -x -e "$line" "$out/good/integration_figures.rst"; then
    echo "integration_figures FAIL: the tables lack the line '$line'"
    missed=$((missed + 1))
  fi
done

# one fault a copy: name, file, change, message that must be printed
fault() {
  name=$1 file=$2 change=$3 message=$4
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r "$out/good/views" "$out/good/run" "$out/good/report.json" "$out/good/clock_report.tsv" "$out/$name/"
  sed -i "$change" "$out/$name/$file"
  if cmp -s "$out/good/$file" "$out/$name/$file"; then
    echo "integration_figures FAIL: $name changed nothing in $file"
    missed=$((missed + 1))
  elif figures "$out/$name"; then
    cat "$out/$name.log"
    echo "integration_figures FAIL: $name passes"
    missed=$((missed + 1))
  elif [ -e "$out/$name/integration_figures.rst" ]; then
    echo "integration_figures FAIL: $name wrote its tables all the same"
    missed=$((missed + 1))
  elif ! grep -q "^integration_figures FAIL: .*$message" "$out/$name.log"; then
    cat "$out/$name.log"
    echo "integration_figures FAIL: $name not reported as: $message"
    missed=$((missed + 1))
  else
    echo "$name: $(cat "$out/$name.log")"
  fi
}

fault clock_pin_missing views/ordesa_mce_slow.lib '/pin("clk") {/,/^    }$/d' \
  'slow Liberty .* has no pin clk'
fault tree_path_missing views/ordesa_mce_fast.lib 's/max_clock_tree_path/max_clock_tree_paths/' \
  'pin clk has no max_clock_tree_path'
fault leakage_unparsable views/ordesa_mce_fast.lib 's/cell_leakage_power : [0-9.]*;/cell_leakage_power : n\/a;/' \
  "cell_leakage_power: 'n/a' is not a number"
fault check_missing report.json 's/"ir": {"items"/"irdrop": {"items"/' \
  'sign-off report has no check ir'
fault skew_unparsable report.json 's/0.2605 ns (at most 0.5)/0.2605 ns, at most 0.5/' \
  'sign-off clocks item port_skew/func/slow_1p08V_125C/clk in its usual form not found'
fault drop_line_missing run/ir/VSS.log '/Worstcase IR drop/d' \
  'worst drop in .*VSS.log not found'
fault other_run run/ir/VDD.log 's/1.47e-03/1.52e-03/' \
  "the run folder is not the report's run"
fault survey_missing run/placement/survey.tsv 's/^block/blocks/' \
  'does not begin with its block line'
fault clock_row_missing clock_report.tsv '/^fast\tring_clk/d' \
  'has no row for ring_clk at fast'
fault insertion_unparsable clock_report.tsv 's/^slow\tclk\t2\t3.200/slow\tclk\t2\tnan/' \
  "'nan' is not a number"
fault other_layout clock_report.tsv 's/^fast\tclk\t2\t/fast\tclk\t5\t/' \
  'the clock report counts 6 registers at fast, the scan chains 3: not one layout'
fault order_pin_missing views/ordesa_mce_south_servo_link_framer.pins '/pose_out_data\[1\]/d' \
  'the south pin order lists 2 pins, the abstract has 3'
fault strap_missing views/ordesa_mce.lef '/^  PIN VSS$/,/^  END VSS$/d' \
  'the abstract has no pin VSS'
fault chains_unparsable views/ordesa_mce_scan_chains.tsv 's/\tring_clk\t1$/\tring_clk/' \
  'line 2: 4 fields, not 5'

[ "$missed" -eq 0 ]
echo "integration_figures PASS"
