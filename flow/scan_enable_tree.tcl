# scan enable tree
# scan_en reaches the enable of every flip-flop and clock gate, over 15,000
# pins on one net. The resize step after global placement re-estimates the
# whole net after every buffer it adds, and stalled for over ten minutes on it.
# The net gets its own tree of sg13g2_buf_4 by location here, eight loads a
# buffer, the cells' fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set column [expr {$fanout * $fanout}]

# stitching edited the netlist under the placer's parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the net behind the port and its buffer
set net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $loads] == 1} {
  set inst [[lindex $loads 0] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
set net_name [$net getName]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# One level a pass: loads in columns of 64 by x, each column cut into groups
# of eight by y, a buffer at each group's centre.
set level 0
set added 0
while {1} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lappend loads [concat [location [sta::sta_to_db_pin $pin]] [list $pin]]
  }
  if {[llength $loads] <= $fanout} break
  set loads [lsort -integer -index 0 $loads]
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $column} {
    set strip [lsort -integer -index 1 [lrange $loads $first [expr {$first + $column - 1}]]]
    for {set index 0} {$index < [llength $strip]} {incr index $fanout} {
      set group [lrange $strip $index [expr {$index + $fanout - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach load $group {
        lassign $load load_x load_y pin
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins $pin
      }
      set x [expr {$x / double([llength $group]) / $dbu}]
      set y [expr {$y / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name scan_enable_buffer -net_name scan_enable
      incr added
    }
  }
  incr level
}
utl::info FLW 1011 "scan enable tree: $added buffers in $level levels on $net_name"
