source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]

# tree
# Both clock pins are on the west edge and the strip is 4.5 times as long as
# it is high, so the trunk runs east along the middle band. A buffer every
# 100 um put about 40 buffers between the pin and the far registers, 3.3 to
# 5.4 ns of insertion in the second layout, and its 5% OCV and imbalance cost
# 2.8 ns of setup between placement and the tree. sg13g2_buf_16 drives 300 um
# of Metal4 (190 ohm, 50 fF) in well under its slew limit, so the trunk gets a
# buffer every 300 um. The cells' fanout limit of 8 binds the leaf clusters too.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -distance_between_buffers 300 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# clock nets over the fanout limit
# The tree hung 16 or 32 cluster buffers on the root of 52 gated branches of
# the frozen RTL's layout, against the cells' fanout limit of 8. Each such
# root gets one more level here, before the tree's timing is repaired.
split_clock_fanout 8 sg13g2_buf_8
estimate_parasitics -placement

# long clock nets
# The tree stops splitting a branch at eight sinks however far apart they lie,
# and a gated branch in lane 2 drove 1.2 mm of wire with 279 ps of slew at the
# typical corner against the 150 ps bound. On a clock net with a sink over
# 150 ps at the slow corner, sinks over 300 um from the driver are grouped by
# place, and each group gets a buffer and a repeater every 300 um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {round(300.0 * $dbu)}]
set slow_nets {}
foreach pin [get_pins -hierarchical {*/CLK */A_CLK}] {
  if {[get_property $pin slew_max] <= 0.150} continue
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] ni [lmap n $slow_nets {get_full_name $n}]} {
    lappend slow_nets $net
  }
}
set added 0
foreach net $slow_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x0 y0
  set groups {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
    if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $reach / 2} {
        lset groups $i 2 [concat $members [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set x 0
    set y 0
    foreach pin $members {
      lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set hops [expr {int(ceil((abs($x - $x0) + abs($y - $y0)) / double($reach)))}]
    set loads $members
    for {set hop $hops} {$hop > 0} {incr hop -1} {
      set fraction [expr {$hop / double($hops)}]
      set location [list [expr {($x0 + ($x - $x0) * $fraction) / $dbu}] [expr {($y0 + ($y - $y0) * $fraction) / $dbu}]]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location $location \
        -buffer_name clock_reach_buffer -net_name clock_reach]
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
      incr added
    }
  }
}
utl::info FLW 980 "[llength $slow_nets] clock nets with a sink over 150 ps, $added buffers added"
estimate_parasitics -placement

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
# The resets reach every register from their pins only in shift, through
# test_mode, where the 40 ns period bounds them. Bounded by the core period
# here, those paths missed by 2.3 ns after the tree and took most of the
# setup repair's effort, though no sign-off mode times them so, so the repair
# and the later stages give them the shift bound. Global placement keeps the
# core period: with the shift bound its timing-driven buffering stopped on a
# lane register (RSZ-2008, wire step options empty).
set ::clock_tree_built 1
set reset_bound 40.0
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock.rpt w]
puts $report "before repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
  TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ns,\
  hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"

# repair
# Setup repair is bounded in iterations, since a block that misses by
# nanoseconds would repair for hours without reaching the clock.
# Routed wires came out longer than estimated, and the enable of a clock gate
# in lane 2 went from 1.87 ns of slew to 2.53 ns against the 2.51 ns limit, so
# the repair keeps 30% below the limits.
repair_design -slew_margin 30 -cap_margin 30 -verbose
repair_timing -setup -repair_tns $::env(CLOCK_REPAIR_TNS) \
  -max_iterations $::env(CLOCK_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts $report "after repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
  TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ns,\
  hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
foreach group {xbar reduce broadcast} {
  if {![sta::is_path_group_name $group]} {
    puts $report "group $group: no such group"
    continue
  }
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $path]} {
    puts $report "group $group: WNS [format %.3f [get_property $path slack]] ns"
  } else {
    puts $report "group $group: no path"
  }
}
close $report

report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/4_clock_setup.rpt

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
