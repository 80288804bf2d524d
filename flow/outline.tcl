read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

# Synthesised area, without ABC's buffers, which the floorplan removes.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_buf_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die at 4.5:1 whose core, inside the margin, holds the area at 46%. The
# core's lower left corner is snapped up to the site and row grid, as
# initialize_floorplan would, and the same margins are kept at the top right.
set utilization 0.46
set ratio 4.5
set site 0.48
set row 3.78
set margin $::env(CORE_MARGIN)
set left [expr {ceil($margin / $site) * $site}]
set bottom [expr {ceil($margin / $row) * $row}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {9.0 * $bottom + 2.0 * $left}]
set height [expr {($b + sqrt($b ** 2 - 18.0 * (4.0 * $left * $bottom - $core_area))) / 9.0}]

# whole rows and sites in the core, die on a 10 nm grid
set rows [expr {round(($height - 2 * $bottom) / $row)}]
set height [expr {2 * $bottom + $rows * $row}]
set width [expr {round($ratio * $height * 100) / 100.0}]
set sites [expr {int(($width - 2 * $left) / $site)}]
set core_width [expr {$sites * $site}]
set core_height [expr {$rows * $row}]

# the SRAM rows must fit with the pin window
set sram [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^RM_IHPSG13}] 0]
set sram_width [expr {[[[ord::get_db] findMaster $sram] getWidth] / 1000.0}]
set window [expr {$core_width - 4 * $sram_width - 2 * 10.0}]
if {$window < 550.0} {
  utl::error FLW 900 [format "core of %.1f um leaves a pin window of %.1f um, under 550 um" $core_width $window]
}

utl::info FLW 901 [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, window %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $width $height $window \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set out [open $::env(FLOW_BUILD)/outline.mk w]
puts $out "# written by flow/outline.tcl from 1_synth.odb"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $width $height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
close $out
