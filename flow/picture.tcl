# picture of the placed block: boxes from the database, drawn by KLayout
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# unit of each cell from its name
# Synthesis leaves most gates without a name, and each of them takes the unit
# of most of its named neighbours, over a few passes.
set unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  switch -regexp -matchvar match -- $name {
    {^g_lane\\?\[(\d)\\?\]} { dict set unit $inst "lane[lindex $match 1]" }
    {^u_xbar[./]g_plate\\?\[\d\\?\][./]u_bank} { dict set unit $inst bank }
    {^u_xbar[./]} { dict set unit $inst crossbar }
    {^u_sched[./]} { dict set unit $inst scheduler }
    {^u_reduce[./]} { dict set unit $inst reduce }
    {^(u_ring|u_regs|u_ring_reset)[./]} { dict set unit $inst ring }
    {^u_out[./]} { dict set unit $inst output }
    default { lappend unnamed $inst }
  }
}
for {set pass 0} {$pass < 8 && [llength $unnamed]} {incr pass} {
  set left {}
  set found {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit $neighbour]} {
          dict incr votes [dict get $unit $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  dict for {inst name} $found {
    dict set unit $inst $name
  }
  set unnamed $left
}

set boxes [open $::env(FLOW_BUILD)/placed_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[dict exists $unit $inst]} {
    set kind [dict get $unit $inst]
  } else {
    set kind other
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
# regions of global placement, released before detailed placement
set regions $::env(REPORTS_DIR)/2_regions.txt
if {[file exists $regions]} {
  set file [open $regions]
  while {[gets $file line] >= 0} {
    puts $boxes "region [lrange $line 1 4]"
  }
  close $file
}
close $boxes
set ::env(PICTURE_BOXES) $::env(FLOW_BUILD)/placed_boxes.txt
set ::env(PICTURE_PNG) $::env(FLOW_BUILD)/placed.png
exec klayout -zz -r [file dirname [info script]]/picture.py
