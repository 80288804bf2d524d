# Wire capacitance of every 20th signal net of the routed layout, first from
# the placement estimate with the platform's values, then from the sign-off's
# extraction. fit.py reads the two reports.
source [file join [file dirname [info script]] libs.tcl]
read_db $::env(RESULTS)/6_final.odb
read_sdc $::env(RESULTS)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set names {}
set i 0
foreach net [[ord::get_db_block] getNets] {
  incr i
  if {[$net getSigType] ne "SIGNAL" || $i % 20 != 0} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  set name [$net getName]
  if {[string first "\\" $name] >= 0} continue
  lappend names $name
}
puts "sample [llength $names]"
puts "PHASE est"
foreach name $names { report_net -digits 5 $name }
read_spef -corner slow $::env(SPEF)
puts "PHASE spef"
foreach name $names { report_net -digits 5 $name }
