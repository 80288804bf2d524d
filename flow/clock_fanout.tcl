# clock nets over the fanout limit
# The tree builder gives each gated branch a root buffer, and where the
# branch's sinks are close together it hangs all of their cluster buffers on
# that root: 46 roots drove 16 buffers and 6 drove 32 after the tree, against
# the cells' limit of 8. Each such net gets one more level, with the loads
# split by place into groups of at most the limit. The new nets and the
# roots that they split carry no non-default rule.
proc clock_load_groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
    lappend points [list $x $y $pin]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_load_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {limit buffer_cell} {
  set split 0
  set added 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $limit} continue
    foreach group [clock_load_groups $loads $limit] {
      set x 0
      set y 0
      foreach pin $group {
        lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $group -location $location \
        -buffer_name clock_fanout_buffer -net_name clock_fanout]

      set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      [sta::sta_to_db_net $output] setNonDefaultRule NULL
      incr added
    }

    # The root keeps only a few short connections. With their double spacing
    # kept, the incremental global route of a routed block worked on
    # overflow in the lanes for over an hour and dropped the rule on these
    # roots itself (GRT-0273).
    $db_net setNonDefaultRule NULL
    incr split
  }
  utl::info FLW 986 "$split clock nets over a fanout of $limit, $added buffers added"
}
