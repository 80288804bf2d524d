# Region fill before global placement. Each exclusive region takes at most
# 70% of its rows with its group's cells, and the rows outside every region at
# most 60% with the other cells, since the placer keeps every other cell out
# of a region and stops (GPL-0301) when they don't fit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_limit 0.70
set outside_limit 0.60

proc overlap {a_min a_max b_min b_max} {
  return [expr {max(0, min($a_max, $b_max) - max($a_min, $b_min))}]
}

# row area inside each region and in all
set row_area 0.0
set region_rows [dict create]
foreach region [$block getRegions] {
  dict set region_rows [$region getName] 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  foreach region [$block getRegions] {
    set inside 0.0
    foreach boundary [$region getBoundaries] {
      set inside [expr {$inside + [overlap [$box xMin] [$box xMax] [$boundary xMin] [$boundary xMax]] \
        * double([overlap [$box yMin] [$box yMax] [$boundary yMin] [$boundary yMax]])}]
    }
    dict set region_rows [$region getName] [expr {[dict get $region_rows [$region getName]] + $inside}]
  }
}

# cell area by group, the rest outside
set grouped 0.0
set failures 0
foreach region [$block getRegions] {
  set cells 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set grouped [expr {$grouped + $cells}]
  set rows [dict get $region_rows [$region getName]]
  set fill [expr {$rows > 0 ? $cells / $rows : 1e9}]
  utl::info FLW 1005 [format "region %s: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
    [$region getName] [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100 * $fill}]]
  if {$fill > $region_limit} {
    utl::warn FLW 1006 [format "region %s is %.1f%% full, over %.0f%%" [$region getName] [expr {100 * $fill}] [expr {100 * $region_limit}]]
    incr failures
  }
}

set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set total [expr {$total + [$master getWidth] * double([$master getHeight])}]
}
set outside_rows [expr {$row_area - [tcl::mathop::+ 0.0 {*}[dict values $region_rows]]}]
set outside_cells [expr {$total - $grouped}]
set outside_fill [expr {$outside_rows > 0 ? $outside_cells / $outside_rows : 1e9}]
utl::info FLW 1007 [format "outside the regions: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
  [expr {$outside_cells / $dbu / $dbu}] [expr {$outside_rows / $dbu / $dbu}] [expr {100 * $outside_fill}]]
if {$outside_fill > $outside_limit} {
  utl::warn FLW 1008 [format "the rows outside the regions are %.1f%% full, over %.0f%%" [expr {100 * $outside_fill}] [expr {100 * $outside_limit}]]
  incr failures
}
if {![llength [$block getRegions]]} {
  utl::warn FLW 1009 "no region in the block"
  incr failures
}
if {$failures} {
  utl::error FLW 1010 "region fill check failed"
}
