# buffers from placement on the supply nets
global_connect

# worst slack of each path group
set report [open $::env(REPORTS_DIR)/3_path_groups.rpt w]
puts $report [format "%-10s %10s" group wns_ns]
foreach group {xbar reduce} {
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.3f [get_property $path slack]] : "none"}]
  puts $report [format "%-10s %10s" $group $slack]
}
puts $report [format "%-10s %10s" all [sta::format_time [sta::worst_slack_cmd max] 3]]
close $report
