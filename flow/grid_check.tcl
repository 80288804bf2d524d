# supply nets joined up
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Every Metal4 supply pin of every SRAM must carry a via up to the Metal5
# straps. The check above leaves macro pins out while cells are unplaced.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend vias($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set flip [expr {[$inst getOrient] in {MY R180}}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::warn FLW 950 "[$inst getName]/[$mterm getName] is on no net"
      incr faults
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} continue
        if {$flip} {
          set left [expr {[$box xMax] - [$shape xMax]}]
          set right [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set left [expr {[$box xMin] + [$shape xMin]}]
          set right [expr {[$box xMin] + [$shape xMax]}]
        }
        set joined 0
        foreach via $vias([$net getName]) {
          lassign $via x1 y1 x2 y2
          if {$x1 >= $left && $x2 <= $right && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          utl::warn FLW 951 [format "%s/%s at x = %.2f um has no via to Metal5" \
            [$inst getName] [$mterm getName] [expr {$left / 1000.0}]]
          incr faults
        }
      }
    }
  }
}
if {$faults} {
  utl::error FLW 952 "$faults SRAM supply pins are off the grid"
}
