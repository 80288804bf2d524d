# Worst setup slack per endpoint with the parasitics of $RC, from the
# placement or global-route estimate (EST), and for the placement case from
# the sign-off's extraction as well. compare.py reads the log.
source [file join [file dirname [info script]] libs.tcl]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS)/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(RESULTS)/6_final.sdc"}]
read_db $odb
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(RC)
estimate_parasitics -$::env(EST)
proc dump {tag} {
  array set best {}
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![info exists best($endpoint)] || $slack < $best($endpoint)} { set best($endpoint) $slack }
  }
  foreach endpoint [array names best] { puts "SLACK $tag $endpoint $best($endpoint)" }
  puts "WNS $tag [sta::worst_slack_cmd max]"
}
dump $::env(EST)
if {$::env(EST) eq "placement"} {
  read_spef -corner slow $::env(SPEF)
  dump extraction
}
