# Each flop of the kit has a scan twin with the same pins and the same reset,
# plus SCD and SCE. scan_replace crashes on this kit once the power grid is
# built, so it runs here.
scan_replace

# It puts a new instance in the place of each flop, so every constraint that
# named a flop has lost it (group_path -from comes out empty). The stage's
# constraints are read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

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
