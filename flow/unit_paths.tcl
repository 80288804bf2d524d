# Failing setup endpoints by start and end unit, in mode func at one corner
# (UNIT_PATHS_CORNER, slow unless set), with the sign-off's derates.
# UNIT_PATHS_ODB names the database, UNIT_PATHS_PARASITICS is placement,
# global_route or a SPEF file, UNIT_PATHS_TREE is 1 once the clock tree is
# built, and UNIT_PATHS_OUT names the report.
read_db $::env(UNIT_PATHS_ODB)
set corner [expr {[info exists ::env(UNIT_PATHS_CORNER)] ? $::env(UNIT_PATHS_CORNER) : "slow"}]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC counts port budgets from the clock's mean arrival, which follows the
# tree once it is built.
set ::clock_tree_built $::env(UNIT_PATHS_TREE)
source constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set parasitics $::env(UNIT_PATHS_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d)\]\.} $name -> lane]} {
    return "lane_$lane"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

set report [open $::env(UNIT_PATHS_OUT) w]
puts $report "corner $corner, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"
puts $report "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
  TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ns,\
  [sta::endpoint_violation_count max] endpoints failing; hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
foreach group {xbar reduce broadcast} {
  if {![sta::is_path_group_name $group]} {
    puts $report "group $group: no such group"
    continue
  }
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $path]} {
    puts $report [format "group %-9s WNS %.3f ns" $group [get_property $path slack]]
  } else {
    puts $report "group $group: no path"
  }
}

# one path to each failing endpoint
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set pairs [dict create]
foreach path $paths {
  set from [unit_of [instance_of [get_property $path startpoint]]]
  set to [unit_of [instance_of [get_property $path endpoint]]]
  set slack [get_property $path slack]
  set key "$from $to"
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
puts $report "\n[format {%-10s %-10s %9s %9s} from to endpoints worst_ns]"
set rows {}
dict for {key value} $pairs {
  lappend rows [list {*}$key {*}$value]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row from to count worst
  puts $report [format "%-10s %-10s %9d %9.3f" $from $to $count $worst]
}

# the worst paths
puts $report "\nworst endpoints"
foreach path [lrange $paths 0 29] {
  puts $report [format "%8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst hold endpoints
puts $report "\nworst hold endpoints"
set holds [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path $holds {
  puts $report [format "%8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
