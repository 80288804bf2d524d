# deep buffer trees rebuilt on the final placement
source [file join [file dirname [info script]] buffer_trees.tcl]
if {[remove_deep_buffer_trees 8]} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# buffers from placement on the supply nets
global_connect

# worst slack of each path group
# find_timing_paths ignores a -path_group that names no group and returns the
# block's worst path, so a group missing from the constraints is named as such.
set report [open $::env(REPORTS_DIR)/3_path_groups.rpt w]
puts $report [format "%-10s %14s" group wns_ns]
foreach group {xbar reduce broadcast} {
  if {![sta::is_path_group_name $group]} {
    puts $report [format "%-10s %14s" $group "no such group"]
    continue
  }
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.3f [get_property $path slack]] : "no path"}]
  puts $report [format "%-10s %14s" $group $slack]
}
puts $report [format "%-10s %14s" all [sta::format_time [sta::worst_slack_cmd max] 3]]
close $report
