# picture of the placed block: boxes from the database, drawn by KLayout
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set boxes [open $::env(FLOW_BUILD)/placed_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "cell"}]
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
close $boxes
set ::env(PICTURE_BOXES) $::env(FLOW_BUILD)/placed_boxes.txt
set ::env(PICTURE_PNG) $::env(FLOW_BUILD)/placed.png
exec klayout -zz -r [file dirname [info script]]/picture.py
