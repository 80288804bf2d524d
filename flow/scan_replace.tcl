# Each flop of the kit has a scan twin with the same pins and the same reset,
# plus SCD and SCE. scan_replace crashes on this kit once the power grid is
# built, so it runs here.
# It puts a new instance in the place of each flop, so every constraint that
# named a flop loses it (group_path -from comes out empty), and the stage's
# constraints are written out before and read back after. Reading 1_synth.sdc
# back instead took ten minutes, since it still names the 11,000 buffers that
# the floorplan has removed, and the timer searches every instance for each
# name that it does not find.
set constraints $::env(RESULTS_DIR)/2_1_before_scan.sdc
write_sdc -no_timestamp $constraints
scan_replace
sta::clear_sta
read_sdc $constraints

# scan enable on every flop
# The scan data pins stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    utl::error FLW 950 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
  $enable connect $scan_enable
  incr count
}
utl::info FLW 951 "$count flip-flops replaced by their scan twins, enable on scan_en"
