# guides of their pins' box for the nets that an ECO round routes again
#
# The incremental global route of an ECO session builds its grid with the
# wires that stay as blockages: on the layout after the second ECO round it
# had 1,977,755 resources on Metal2 to Metal5, against 4,188,681 for the
# route stage's global route, whose demand was 2,141,706, and the flow's
# layer adjustments then take their share of what is left. Where the wires
# fill a gcell's tracks in that count, as beside lane 1's _26137_, a net
# that is routed again finds no capacity: a net of 14 um between its pins
# there got guides over 274 um with overflow, or over 662 um with the
# adjustments at 0, and the detailed router follows its guides
# (runs/closure.rst). The detailed router sees the tracks themselves, so
# each net that is routed again and spans at most ::eco_box_guide_span um
# gets, in place of its global route, one guide on every routing layer over
# its pins' box, widened by ::eco_box_guide_margin gcells, and a Metal1 guide
# on each pin's gcells.
proc box_guides {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  if {$step != [lindex $grid_y 1] - [lindex $grid_y 0]} {
    utl::error FLW 972 "gcells are not square"
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {$::eco_box_guide_span * $dbu}]
  set margin [expr {$::eco_box_guide_margin * $step}]
  set layers {}
  for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
  }
  set metal1 [$tech findRoutingLayer 1]
  set boxed 0
  set kept 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    if {[llength $pins] < 2} continue
    set x0 [[lindex $pins 0] xMin]; set y0 [[lindex $pins 0] yMin]
    set x1 [[lindex $pins 0] xMax]; set y1 [[lindex $pins 0] yMax]
    foreach box $pins {
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    if {($x1 - $x0) + ($y1 - $y0) > $span_limit} {
      incr kept
      continue
    }
    # the box on the gcell grid, widened and kept inside the die
    set x0 [expr {max([$die xMin], ($x0 / $step) * $step - $margin)}]
    set y0 [expr {max([$die yMin], ($y0 / $step) * $step - $margin)}]
    set x1 [expr {min([$die xMax], (($x1 + $step - 1) / $step) * $step + $margin)}]
    set y1 [expr {min([$die yMax], (($y1 + $step - 1) / $step) * $step + $margin)}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set layer [lindex $layers $i]
      set via_layer [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
      odb::dbGuide_create $net $layer $via_layer $box 0
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set px0 [expr {([$pin xMin] / $step) * $step}]
      set py0 [expr {([$pin yMin] / $step) * $step}]
      set px1 [expr {min([$die xMax], (([$pin xMax] + $step - 1) / $step) * $step)}]
      set py1 [expr {min([$die yMax], (([$pin yMax] + $step - 1) / $step) * $step)}]
      set guide [odb::dbGuide_create $net $metal1 [lindex $layers 0] [odb::new_Rect $px0 $py0 $px1 $py1] 0]
      $guide setIsConnectedToTerm 1
    }
    incr boxed
  }
  utl::info FLW 971 "$boxed nets routed again get box guides, $kept longer than $::eco_box_guide_span um keep their global routes"
}
