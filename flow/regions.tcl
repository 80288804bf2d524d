# Unit regions in the middle band, west to east: lane 0, lane 1, the central
# block, lane 2, lane 3. Unguided, the placer put lane 0 at the east end and
# split lanes 1 and 2 in two, so lane wires ran up to 2 mm. The regions hold
# each unit through global placement only; flow/global_place.tcl releases
# them before the buffers of repair, the clock tree and the ECO stage come in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells at the region fill, before scan-path, repair and tree buffers, which
# add 15 to 20% and bring a lane to about 70%. The fill equals the flow's
# placement density, so the placer spreads nothing past it.
set region_fill $::env(PLACE_DENSITY)
set channel [expr {round(30.0 * $dbu)}]
set halo [expr {round(40.0 * $dbu)}]

# band between the SRAM halos, 30 um in from each, on whole rows
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  }
}
proc snap {value grid origin direction} {
  set steps [expr {($value - $origin) / double($grid)}]
  set steps [expr {$direction > 0 ? ceil($steps) : floor($steps)}]
  return [expr {$origin + round($steps) * $grid}]
}
set region_bottom [snap [expr {$band_bottom + $channel}] $row_height [$core yMin] 1]
set region_top [snap [expr {$band_top - $channel}] $row_height [$core yMin] -1]
set region_height [expr {$region_top - $region_bottom}]

# units by instance path
set units {
  lane_0 {g_lane[0].u_lane}
  lane_1 {g_lane[1].u_lane}
  central {u_sched u_reduce u_out}
  lane_2 {g_lane[2].u_lane}
  lane_3 {g_lane[3].u_lane}
}
foreach {name prefixes} $units {
  set members($name) {}
  set area($name) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach {name prefixes} $units {
    foreach prefix $prefixes {
      if {[string first "$prefix." $inst_name] == 0} {
        lappend members($name) $inst
        set area($name) [expr {$area($name) + [$master getWidth] * double([$master getHeight])}]
      }
    }
  }
}

# widths from the units' cells, the central block on the middle of the core
foreach {name prefixes} $units {
  if {![llength $members($name)]} {
    utl::error FLW 1000 "no cell of $prefixes in the netlist"
  }
  set width($name) [snap [expr {$area($name) / $region_fill / $region_height}] $site_width 0 1]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set left(central) [snap [expr {$middle - $width(central) / 2}] $site_width [$core xMin] -1]
set left(lane_1) [expr {$left(central) - $channel - $width(lane_1)}]
set left(lane_0) [expr {$left(lane_1) - $channel - $width(lane_0)}]
set left(lane_2) [expr {$left(central) + $width(central) + $channel}]
set left(lane_3) [expr {$left(lane_2) + $width(lane_2) + $channel}]

set boxes [open $::env(REPORTS_DIR)/2_regions.txt w]
foreach {name prefixes} $units {
  set right [expr {$left($name) + $width($name)}]
  if {$left($name) < [$core xMin] + $channel || $right > [$core xMax] - $channel} {
    utl::error FLW 1001 "region $name does not fit in the core"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left($name) $region_bottom $right $region_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  puts $boxes "$name $left($name) $region_bottom $right $region_top"
  utl::info FLW 1002 [format "region %s: %d cells, %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um" \
    $name [llength $members($name)] [expr {$area($name) / $dbu / $dbu}] \
    [expr {$left($name) / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$region_bottom / double($dbu)}] [expr {$region_top / double($dbu)}]]
}
close $boxes

# SRAM keep-outs held aside through global placement
# The placer subtracts every placement blockage of the core from each
# region's area, wherever it lies (GPL-0301 at 112% in lane 0 with the 257,000
# um2 of SRAM keep-outs). cut_rows has already left no row under them, so
# nothing can be placed there, and flow/global_place.tcl puts them back.
set keepouts [open $::env(RESULTS_DIR)/2_keepouts.txt w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $keepouts "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  odb::dbBlockage_destroy $blockage
}
close $keepouts

source [file join [file dirname [info script]] region_check.tcl]
