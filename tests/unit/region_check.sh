#!/bin/sh
# usage: tests/unit/region_check.sh FLOORPLAN.odb
# The region fill check passes on the flow's unit regions and fails on the
# quarter-core lane regions that stopped global placement (GPL-0301).
set -e
cd "$(dirname "$0")/../.."
database=$(realpath "$1")
out=${UNIT_DIR:-build/unit}/region_check
mkdir -p "$out"
check=$(realpath flow/region_check.tcl)

cat > "$out/own.tcl" << EOF2
read_db $database
source $check
EOF2

cat > "$out/quarters.tcl" << EOF2
read_db $database
set block [ord::get_db_block]
foreach region [\$block getRegions] {
  foreach group [\$region getGroups] {
    odb::dbGroup_destroy \$group
  }
  odb::dbRegion_destroy \$region
}
set dbu [\$block getDbUnitsPerMicron]
set core [\$block getCoreArea]
set channel [expr {round(300.0 * \$dbu)}]
set width [expr {([\$core dx] - \$channel) / 4}]
for {set lane 0} {\$lane < 4} {incr lane} {
  set left [expr {[\$core xMin] + \$lane * \$width + (\$lane >= 2 ? \$channel : 0)}]
  set region [odb::dbRegion_create \$block lane_\$lane]
  odb::dbBox_create \$region \$left [\$core yMin] [expr {\$left + \$width}] [\$core yMax]
  set group [odb::dbGroup_create \$region lane_\$lane]
  foreach inst [\$block getInsts] {
    if {[string first "g_lane\[\$lane\]" [string map {\\\\ {}} [\$inst getName]]] == 0} {
      \$group addInst \$inst
    }
  }
}
source $check
EOF2

openroad -no_init -exit "$out/own.tcl" > "$out/own.log" 2>&1 || { tail -5 "$out/own.log"; echo "region_check failed on the flow's regions"; exit 1; }
grep -q "FLW-1007" "$out/own.log" || { echo "region_check printed no outside fill"; exit 1; }
if openroad -no_init -exit "$out/quarters.tcl" > "$out/quarters.log" 2>&1; then
  echo "region_check passed the quarter-core regions"
  exit 1
fi
grep -q "FLW-1010" "$out/quarters.log" || { tail -5 "$out/quarters.log"; echo "quarter-core regions stopped for another reason"; exit 1; }
grep "FLW-100[5-9]" "$out/quarters.log"
echo "region_check: passes the flow's regions, fails the quarter-core regions"
