read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_spef $::env(VIEWS_DIR)/ordesa_mce_$corner.spef

# The model is timed without the ports' driving cell, because
# write_timing_model counts the clock port's driver into every arc. Path
# groups only sort reports, so they are left to the chip's own constraints.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename group_path ""
proc group_path {args} {}
set ::clock_tree_built 1
source constraints/func.sdc

# the tree's insertion delay is in the model, a source latency is not
set_clock_latency -source 0 [all_clocks]
set model $::env(VIEWS_DIR)/ordesa_mce_$corner.lib
write_timing_model -library_name ordesa_mce_$corner -cell_name ordesa_mce $model

# area and leakage
# write_timing_model gives the cells' area, in a line without its semicolon,
# and no leakage. The model takes the die's area, which is what the chip
# places, and the leakage of every instance at this corner, SRAMs included.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total

set file [open $model]
set text [read $file]
close $file
if {![regexp {leakage_power_unit\s*:\s*"?1(\w?)W} $text -> prefix]} {
  utl::error FLW 942 "$model has no leakage power unit"
}
set leakage [expr {$leakage / [dict get {"" 1.0 m 1e-3 u 1e-6 n 1e-9 p 1e-12} $prefix]}]
regsub -all {\n\s*area\s*:[^\n]*} $text "" text
set properties [format "\n    area : %.4f;\n    cell_leakage_power : %.4f;" $area $leakage]
if {![regsub {\n\s*cell\s*\(\s*"?ordesa_mce"?\s*\)\s*\{} $text "&$properties" text]} {
  utl::error FLW 940 "no cell ordesa_mce in $model"
}

# The supply ports come out as plain inputs. They become power and ground
# pins at the corner's voltage, so that the chip's tools do not time them.
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltages {}
foreach term [$block getBTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$term getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  append voltages "\n  voltage_map (\"$name\", $level);"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : \"$name\";\n      pg_type : $pg_type;\n    \}"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
    utl::error FLW 943 "$model has no pin $name"
  }
}
regsub {library\s*\([^)]*\)\s*\{} $text "&$voltages" text

set file [open $model w]
puts -nonewline $file $text
close $file
utl::info FLW 941 [format "%s: area %.1f um2, leakage %.4g %sW" $corner $area $leakage $prefix]
