# Unit regions in the middle band, west to east: the ring node with the
# register block, lane 0, lane 1, the central block with the scheduler along
# its top, lane 2, lane 3. Unguided, the placer put lane 0 at the east end and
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
# Channels of 24 um, not 30, since the closure RTL's write and pick registers
# widen each lane by several um and the lanes would pass the east channel. The
# bank output rows moved beside the SRAM pins stay within 16 um of the halo.
set channel [expr {round(24.0 * $dbu)}]
set halo [expr {round(40.0 * $dbu)}]

# band between the SRAM halos, a channel in from each, on whole rows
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
# The core reset synchroniser drives every core register's reset, so it sits
# in the middle with the central block rather than by its west pin.
set units {
  ring {u_ring u_regs u_ring_reset}
  lane_0 {g_lane[0].u_lane}
  lane_1 {g_lane[1].u_lane}
  central {u_reduce u_out u_core_reset}
  scheduler {u_sched}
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
foreach {name prefixes} $units {
  if {![llength $members($name)]} {
    utl::error FLW 1000 "no cell of $prefixes in the netlist"
  }
}

# Regions west to east from the core's edge, each as wide as its cells need
# at the region fill. The register block and ring node (u_regs drives every
# lane's configuration and the plate origins) spread over 2 mm of the pose-in
# window without a region. The scheduler takes a strip along the top of the
# central block, under the pose-in handshake pins, and the reduction tree
# with the pose store and the output stage the rest below it.
proc width_for {area height fill grid} {
  return [expr {int(ceil($area / $fill / $height / $grid)) * $grid}]
}
set channel_x [snap $channel $site_width 0 1]
set x [expr {[$core xMin] + $channel_x}]
# The ring region is filled to 68%, since at 60% the lanes end 4 um past the
# core's east channel, and its registers see little repair.
foreach name {ring lane_0 lane_1 central lane_2 lane_3} {
  set unit_area $area($name)
  if {$name eq "central"} {
    set unit_area [expr {$unit_area + $area(scheduler)}]
  }
  set fill [expr {$name eq "ring" ? 0.68 : $region_fill}]
  set width [width_for $unit_area $region_height $fill $site_width]
  set region_box($name) [list $x $region_bottom [expr {$x + $width}] $region_top]
  set x [expr {$x + $width + $channel_x}]
}
lassign $region_box(central) central_left central_bottom central_right central_top
set strip [expr {max(2, int(ceil($area(scheduler) / $region_fill / ($central_right - $central_left) / $row_height))) * $row_height}]
set region_box(scheduler) [list $central_left [expr {$central_top - $strip}] $central_right $central_top]
set region_box(central) [list $central_left $central_bottom $central_right [expr {$central_top - $strip}]]

set boxes [open $::env(REPORTS_DIR)/2_regions.txt w]
foreach {name prefixes} $units {
  lassign $region_box($name) left bottom right top
  if {$right > [$core xMax] - $channel} {
    utl::error FLW 1001 "region $name does not fit in the core"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  puts $boxes "$name $left $bottom $right $top"
  utl::info FLW 1002 [format "region %s: %d cells, %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um" \
    $name [llength $members($name)] [expr {$area($name) / $dbu / $dbu}] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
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
